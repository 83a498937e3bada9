# Layer parasitics: the platform's set, with resistance on the top straps

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid analysis, so the
# extraction rules' sheet values are added here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree routes on M4 to M7 (MIN_CLK_ROUTING_LAYER), mostly on M4 and M5, whose sheet
# resistance is under half the platform's estimate for clock wires.
set_wire_rc -clock -layers {M4 M5}
