# Sardoal-DPD functional mode (ps, fF)

source /opt/signoff/sdc.tcl

source [file join [file dirname [file normalize [info script]]] grade.tcl]

proc dpd_gate_output {gate} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp "(^|\[./\])${gate}\[./\]" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "clock gate $gate: found [llength $found] ICG cells"
  }
  return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

# Root clock
create_clock -name clk_root -period $root_period [get_ports clk_root]

# Divided clocks
# The divider gates pass one clk_root pulse in two (clk_div2) or four (clk_div4), so each divided
# clock is declared on its gates' outputs as a 25% duty copy of clk_root.
set div2_free [dpd_gate_output u_gate_div2_free]
set div2_capture [dpd_gate_output u_gate_div2_capture]
set div4_free [dpd_gate_output u_gate_div4_free]
set div4_engine [dpd_gate_output u_gate_div4_engine]

create_generated_clock -name clk_div2 -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 5} [concat $div2_free $div2_capture]
create_generated_clock -name clk_div4 -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 9} [concat $div4_free $div4_engine]

# Forwarded AXI clock
create_generated_clock -name axi_aclk -source $div2_free -master_clock clk_div2 -divide_by 1 \
  [get_ports axi_aclk]

# Observation clock
create_clock -name clk_obs -period $obs_period [get_ports clk_obs]

# Uncertainty
set_clock_uncertainty -setup $root_setup_uncertainty [get_clocks clk_root]
set_clock_uncertainty -setup $div2_setup_uncertainty [get_clocks {clk_div2 axi_aclk}]
set_clock_uncertainty -setup $obs_setup_uncertainty [get_clocks clk_obs]
set_clock_uncertainty -setup $div4_setup_uncertainty [get_clocks clk_div4]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Test mode
# Sign-off times the functional mode with the scan muxes and clock gates in their mission state.
set_case_analysis 0 [get_ports scan_mode]
# The shift enable is held low outside scan shift, which the shift mode covers.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
# The hand-off timing views leave the driver out, since the integrator's own driver comes on top.
if {![info exists ::sardoal_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# Sample path, west and east edges
set root_outside [at_mean_arrival clk_root]
set_input_delay {*}$root_outside -max $tx_in_budget [get_ports {tx_in_data* tx_in_valid}]
set_input_delay {*}$root_outside -min 0 [get_ports {tx_in_data* tx_in_valid}]
set_output_delay {*}$root_outside -max $dac_out_budget [get_ports {dac_out_data* dac_out_valid}]
set_output_delay {*}$root_outside -min 0 [get_ports {dac_out_data* dac_out_valid}]

# Pass-through, west and east edges
set_input_delay {*}$root_outside -max $pt_in_budget [get_ports {pt_in_data* pt_in_valid}]
set_input_delay {*}$root_outside -min 0 [get_ports {pt_in_data* pt_in_valid}]
set_output_delay {*}$root_outside -max $pt_out_budget [get_ports {pt_out_data* pt_out_valid}]
set_output_delay {*}$root_outside -min 0 [get_ports {pt_out_data* pt_out_valid}]

# Observation input, north edge
set obs_outside [at_mean_arrival clk_obs]
set_input_delay {*}$obs_outside -max $obs_in_budget [get_ports {obs_in_data* obs_in_valid}]
set_input_delay {*}$obs_outside -min 0 [get_ports {obs_in_data* obs_in_valid}]

# AXI, timed from axi_aclk at its pin
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" {axi_a*ready axi_w* axi_b* axi_r*}] \
  [get_ports irq]]
set_input_delay -clock axi_aclk -max $axi_budget $axi_inputs
set_input_delay -clock axi_aclk -min 0 $axi_inputs
set_output_delay -clock axi_aclk -max $axi_budget $axi_outputs
set_output_delay -clock axi_aclk -min 0 $axi_outputs

# Scan ports
# Chain 7 holds the clk_obs registers, so its ports are timed on clk_obs.
set root_scan [expr {$scan_port_share * $root_period + 0.01}]
set obs_scan [expr {$scan_port_share * $obs_period + 0.01}]
set root_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set root_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$root_outside -max $root_scan $root_scan_in
set_input_delay {*}$root_outside -min 0 $root_scan_in
set_output_delay {*}$root_outside -max $root_scan $root_scan_out
set_output_delay {*}$root_outside -min 0 $root_scan_out
set_input_delay {*}$obs_outside -max $obs_scan [get_ports {scan_in[7]}]
set_input_delay {*}$obs_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$obs_outside -max $obs_scan [get_ports {scan_out[7]}]
set_output_delay {*}$obs_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and obs_rst_n reach only the reset synchronizers, which release on their own clocks, so
# their paths get a bound instead of an edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n obs_rst_n}]
# Removal at the synchronizer flops is not needed, because the release is resynchronized there.
set_false_path -hold -from [get_ports {rst_n obs_rst_n}]

# Observation FIFO crossings
# clk_obs is asynchronous to clk_div2. The FIFO's Gray pointers and toggles pass dpd_sync, a word
# is read only after its write pointer has arrived, and release 1.4's flush point only at its
# flush-done toggle, so every path between the two clocks is bounded to one clk_root period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_div2]
# The read side's pointer (in release 1.4 its count of pops) and release 1.4's flush request
# return to clk_obs through dpd_sync under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks clk_obs]
# Hold between unrelated edges has no meaning at the synchronizers and the FIFO words.
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_div2]
# Likewise for the paths into clk_obs.
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk_obs]
