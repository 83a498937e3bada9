# Sardoal-DPD scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

source [file join [file dirname [file normalize [info script]]] grade.tcl]

# Scan clock
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

# Forwarded AXI clock
# In shift mode axi_aclk carries clk_scan through the open divider gate.
create_generated_clock -name axi_aclk -source [get_ports clk_scan] -master_clock clk_scan \
  -divide_by 1 [get_ports axi_aclk]

# Uncertainty
set_clock_uncertainty -setup $scan_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Test mode
# Shift mode puts clk_scan on every register through the clock muxes and the gates' test enable.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its SI input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The shift protocol holds both resets released, so their release is not an event of this mode.
set_case_analysis 1 [get_ports {rst_n obs_rst_n}]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Ports
set port_budget [expr {$scan_port_share * $scan_period}]
set clock_ports [get_ports {clk_root clk_obs clk_scan axi_aclk}]
set mode_ports [get_ports {scan_mode scan_en rst_n obs_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [concat $clock_ports $mode_ports] $port] < 0} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_outputs $port
  }
}

set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max $port_budget $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max $port_budget $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs
