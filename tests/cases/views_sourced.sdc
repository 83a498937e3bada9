# Bad input for views-check: constraints that still need the sign-off clock-arrival helper

source /opt/signoff/sdc.tcl

create_clock -name clk_root -period 941.176 [get_ports clk_root]
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk_root] -max 400 [get_ports {tx_in_data* tx_in_valid}]
