# Sardoal-DPD 1.2 GHz grade model QA harness with the block as its Liberty model (ps). These are the constraints that
# a SoC sets around the model in mode func.

# Clocks
create_clock -name clk_root -period 833.333 [get_ports clk_root]
create_clock -name clk_obs -period 1666.667 [get_ports clk_obs]
# axi_aclk is clk_div2, which the block makes from clk_root by passing one pulse in two. The model
# carries clk_root to the pin, so the division is declared here, as in the block's own constraints.
create_generated_clock -name axi_aclk -source [get_pins u_dpd/clk_root] -master_clock clk_root -edges {1 2 5} \
  [get_pins u_dpd/axi_aclk]
set_propagated_clock [all_clocks]

# Test mode
# Scan muxes and clock gates in their mission state, as in the block's mode func
set_case_analysis 0 [get_ports scan_mode]
# The shift enable is low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# AXI4-Lite port and irq
set axi_inputs [get_pins -filter "direction == input" u_dpd/axi_*]
set axi_outputs [concat [get_pins -filter "direction == output" {u_dpd/axi_a*ready u_dpd/axi_w* u_dpd/axi_b* u_dpd/axi_r*}] \
  [get_pins u_dpd/irq]]
# The model relates these arcs to clk_root, but the registers behind them are on clk_div2 and
# capture only on the clk_root edges where axi_aclk rises, two clk_root periods after a launch.
set_multicycle_path 2 -setup -end -from [get_clocks axi_aclk] -to $axi_inputs
# Hold stays on the launching edge, one clk_root period back on the capturing side.
set_multicycle_path 1 -hold -end -from [get_clocks axi_aclk] -to $axi_inputs
# Likewise the outputs change only on the clk_root edges where axi_aclk rises, two clk_root periods
# before the next capture.
set_multicycle_path 2 -setup -start -from [get_clocks clk_root] -through $axi_outputs -to [get_clocks axi_aclk]
# Hold is checked against the launch on the capturing edge itself.
set_multicycle_path 1 -hold -start -from [get_clocks clk_root] -through $axi_outputs -to [get_clocks axi_aclk]
