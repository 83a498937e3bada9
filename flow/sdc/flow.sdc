# Flow constraints: the functional mode with scan_en left free

source $::env(SARDOAL_FUNC_SDC)

# Scan enable
# The flow leaves scan_en free, so that the paths into the SI pins are timed and get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_root] -max [expr {$scan_port_share * $root_period + 0.01}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_root] -min 0 [get_ports scan_en]
# scan_en is static in the functional mode and the shift mode times it at 10 ns, so the flow bounds
# its paths into the SE pins by the shift budget instead of a functional clock edge.
set_max_delay [expr {(1 - $scan_port_share) * $scan_period}] -from [get_ports scan_en]
# Hold on the enable belongs to the shift mode, where it is held constant.
set_false_path -hold -from [get_ports scan_en]
