# OpenROAD-flow-scripts configuration for sardoal_dpd

SARDOAL_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SARDOAL_ROOT := $(patsubst %/,%,$(dir $(SARDOAL_FLOW_DIR)))
export SARDOAL_FLOW_DIR
export SARDOAL_ROOT

# Design
export DESIGN_NAME = sardoal_dpd
export DESIGN_NICKNAME = sardoal_dpd
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(SARDOAL_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads the functional mode with scan_en left free, so that repair sees the shift paths.
export SDC_FILE = $(SARDOAL_FLOW_SDC)
export SARDOAL_FLOW_SDC = $(SARDOAL_FLOW_DIR)/sdc/flow.sdc
export SARDOAL_FUNC_SDC = $(SARDOAL_FLOW_DIR)/sdc/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Macros
SARDOAL_MACROS = fakeregfile_64x64 fakeram_256x64 fakeram7_128x64
SARDOAL_MACRO_LIBS = $(foreach macro,$(SARDOAL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SARDOAL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(SARDOAL_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT is kept for the paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Every module keeps its hierarchy, so each cell carries its unit's name for the bands, the
# fences and the checks. The wrappers are small, so the keep size is zero.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
# Our own synthesis script keeps the RTL's register names (hooks/synth.tcl).
export SYNTH_SCRIPT = $(SARDOAL_FLOW_DIR)/hooks/synth.tcl
# The engine's constant tables are case ROMs that map to logic, above the default guard of 4 kbit.
export SYNTH_MEMORY_MAX_BITS = 16384

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SARDOAL_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SARDOAL_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(SARDOAL_FLOW_DIR)/hooks/layer_rc.tcl

# Floorplan
# The core is sized from the synthesized area by the floorplan hook, which also sets the bands.
export SARDOAL_CORE_UTILIZATION = 52
export SARDOAL_BAND_UTILIZATION = 55
export SARDOAL_CORE_ASPECT = 1.4
# Core of the outline frozen at RTL freeze (52% of the first synthesis, 1.4 tall by 1 wide); the
# die adds 2.16 um on each side, 149.688 by 207.9 um.
export SARDOAL_CORE_SIZE = 145.368 203.58
export PRE_FLOORPLAN_TCL = $(SARDOAL_FLOW_DIR)/hooks/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(SARDOAL_FLOW_DIR)/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SARDOAL_FLOW_DIR)/hooks/macro_place.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SARDOAL_FLOW_DIR)/hooks/pdn.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(SARDOAL_FLOW_DIR)/hooks/pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SARDOAL_FLOW_DIR)/hooks/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SARDOAL_FLOW_DIR)/hooks/post_global_place.tcl
# SLVT cells with slack to spare return to LVT before legalization.
export PRE_DETAIL_PLACE_TCL = $(SARDOAL_FLOW_DIR)/hooks/vt_recovery.tcl

# Clock tree
# The macros' clock pins leave the tree build (pre_cts.tcl) and go back onto leaves of the register
# tree; the trees are then balanced by delay at their heads, and timing repair runs after the
# constraints are read again against the built tree (post_cts.tcl).
# The tree builder's own insertion-delay balancing treats each clock gate as a sink to be matched
# with the registers, which puts the divided clocks a whole tree behind clk_root, so it is off.
# SLVT buffers keep the insertion delay inside its budget. The tree's nets keep the default rule,
# since repair after the tree stops on non-default rules (ODB-0445).
export PRE_CTS_TCL = $(SARDOAL_FLOW_DIR)/hooks/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none -sink_clustering_size 20 -sink_clustering_max_diameter 40 -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SARDOAL_FLOW_DIR)/hooks/post_cts.tcl
# Hold is repaired with a margin at both corners; the macros' inputs need 50 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Reports
# The clock muxes select clocks ahead of the generated clocks' sources, where the stock metrics'
# report_checks -from does not end.
export SKIP_REPORT_METRICS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
