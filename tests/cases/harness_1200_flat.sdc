# Sardoal-DPD 1.2 GHz grade model QA harness with the block flat, its netlist and SPEF (ps). The block's clocks are
# declared as in its own mode func, under the instance.

proc harness_gate_output {gate} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp "^u_dpd/(.*\[./\])?${gate}\[./\]" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "clock gate $gate: found [llength $found] ICG cells"
  }
  return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

# Clocks
create_clock -name clk_root -period 833.333 [get_ports clk_root]
create_clock -name clk_obs -period 1666.667 [get_ports clk_obs]
set div2_free [harness_gate_output u_gate_div2_free]
create_generated_clock -name clk_div2 -source [get_ports clk_root] -master_clock clk_root -edges {1 2 5} \
  [concat $div2_free [harness_gate_output u_gate_div2_capture]]
create_generated_clock -name clk_div4 -source [get_ports clk_root] -master_clock clk_root -edges {1 2 9} \
  [concat [harness_gate_output u_gate_div4_free] [harness_gate_output u_gate_div4_engine]]
create_generated_clock -name axi_aclk -source $div2_free -master_clock clk_div2 -divide_by 1 [get_pins u_dpd/axi_aclk]
set_propagated_clock [all_clocks]

# Test mode
# Scan muxes and clock gates in their mission state, as in the block's mode func
set_case_analysis 0 [get_ports scan_mode]
# The shift enable is low outside scan shift.
set_case_analysis 0 [get_ports scan_en]
