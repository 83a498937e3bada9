# The 1.2 GHz grade, sardoal_dpd_1200, and the same machinery for release 1.4 at 1.0625 GHz:
# sources, flow and stage checks, included from the Makefile
#
# The grade is release 1.4's function with the grade's RTL change (grade_1200/rtl.patch), built in
# a work folder and variant of its own, so that build/flow and releases 1.0 to 1.2 are never
# touched. Every setting is that of flow/config.mk, but for:
#   - SARDOAL_GRADE, which the constraints and the clock-tree hook read (flow/sdc/grade_*.tcl);
#   - the pins, placed and fixed from release 1.1's pin table (grade_1200/pins.tcl);
#   - a repair stage between placement and the clock tree (scripts/grade_place_repair.tcl);
#   - a buffer of its own for each macro clock pin, and clk_div4's trees balanced closer
#     (flow/hooks/post_cts.tcl);
#   - six threads, so that release 1.0 and 1.1 can be rebuilt beside it at their own eight.
# Each stage's written SDC is checked for clk_root at the level's period (scripts/check_period.py),
# since the constraints fall back to the 1.0625 GHz grade when SARDOAL_GRADE is unset.

# Level that these targets build. GRADE_LEVEL=release_1_4 gives release 1.4, the 1.0625 GHz level
# laid out again from its RTL as a drop-in for release 1.1 (make r14-*, flow/release_1_4.mk).
GRADE_LEVEL ?= grade_1200

# Release 1.4 keeps the grade's flow knobs (repair margin, macro reach, tree balance, ECO margins),
# since each answers a figure of the layout (the loss from placement to routing, clock-pin slew,
# skew, hold at FF) rather than the period. It runs at eight threads, as release 1.0's flow does.
ifeq ($(GRADE_LEVEL),grade_1200)
GRADE_SPEED = 1200
GRADE_ROOT_PS = 833.333
GRADE_ABC_PERIOD = 833
override GRADE_CORES := 6
GRADE_CONFIG = signoff/sardoal_dpd_1200.toml
GRADE_SOURCES = grade-src
GRADE_LABEL = the 1.2 GHz grade
GRADE_NOUN = grade
GRADE_OF = the grade's
GRADE_PREFIX = grade
GRADE_NAME = sardoal_dpd_1200
GRADE_FUNC_NAME = $(GRADE_NAME)_func
GRADE_VIEWS_TITLE = Sardoal-DPD 1.2 GHz grade hand-off views
GRADE_HARNESS = $(FLOW_ROOT)/tests/cases/harness_1200
GRADE_PERIOD_BAD_SDC = $(FLOW_ROOT)/tests/cases/period_1062.sdc
GRADE_OTHER = 1.0625 GHz
GRADE_NEW_REGISTER = u_clocks/engine_active_q
GRADE_XPROP_MARK = engine_active_q
GRADE_BENCH_OUT = $(BUILD)/signoff/grade_bench
GRADE_HELD_REGISTERS = $(GRADE_HELD)
else ifeq ($(GRADE_LEVEL),release_1_4)
GRADE_SPEED = 1062
GRADE_ROOT_PS = 941.176
GRADE_ABC_PERIOD = 941
override GRADE_CORES := 8
GRADE_CONFIG = signoff/sardoal_dpd_1_4.toml
GRADE_SOURCES = r14-src
GRADE_LABEL = release 1.4
GRADE_NOUN = release 1.4
GRADE_OF = release 1.4's
GRADE_PREFIX = r14
# The views keep release 1.2's file names, since release 1.4 replaces it in the SoC.
GRADE_NAME = sardoal_dpd
GRADE_FUNC_NAME = sardoal_dpd
GRADE_VIEWS_TITLE = Sardoal-DPD release 1.4 hand-off views
GRADE_HARNESS = $(FLOW_ROOT)/tests/cases/harness
GRADE_PERIOD_BAD_SDC = $(GRADE_BUILD)/period_1200.sdc
GRADE_OTHER = 1.2 GHz
GRADE_NEW_REGISTER =
GRADE_XPROP_MARK = flush_done_toggle
GRADE_BENCH_OUT = $(BUILD)/signoff/release_1_4_bench
GRADE_HELD_REGISTERS = $(GRADE_HELD)
else
$(error GRADE_LEVEL must be grade_1200 or release_1_4, not $(GRADE_LEVEL))
endif

# Registers that synthesis would merge with an equal register or replace by a constant, held as
# flip-flops of their own (SARDOAL_SYNTH_HELD, flow/hooks/synth.tcl), so that every register of the
# RTL has a partner of its name in the netlist and sign-off's rtl check proves them without
# [[retimed]] entries: ref_we equals obs_we (both load capture_busy), last_slot equals insert_slot
# (both load ~last_slot at a row start), bit 0 of t_value and bit 15 of reciprocal are always 0.
GRADE_HELD = ref_we last_slot t_value reciprocal

# The alignment filter's twelve 16 x 16 multipliers in dpd_capture as Booth multipliers
# (SARDOAL_SYNTH_BOOTH, flow/hooks/synth.tcl): about 17,500 cells in place of 23,700
GRADE_BOOTH = dpd_capture

GRADE_DIR = $(FLOW_ROOT)/grade_1200
GRADE_BUILD = $(BUILD)/$(GRADE_LEVEL)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_WORK = $(GRADE_BUILD)/flow
GRADE_VARIANT = $(GRADE_LEVEL)
GRADE_DOC = $(FLOW_ROOT)/doc/$(GRADE_LEVEL)
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_LOGS = $(GRADE_WORK)/logs/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_OBJECTS = $(GRADE_WORK)/objects/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_REPAIR_MARGIN = 140
# Clock tree (flow/hooks/post_cts.tcl): a buffer of its own for every macro clock pin, and
# clk_div4's two trees balanced again to within 10 ps of each other's mean
GRADE_MACRO_REACH = 0
GRADE_BALANCE_WITHIN = clk_div4 10
GRADE_PIN_SOURCE = $(FLOW_RESULTS)/../swap_irq/6_final.odb

# ABC_CLOCK_PERIOD_IN_PS is given for the record only: the flow's synthesis script maps for area
# and does not read it (the trial's netlist was the same bit for bit at 833 and 941 ps).
GRADE_MAKE = SARDOAL_GRADE=$(GRADE_SPEED) SARDOAL_PIN_TABLE=$(GRADE_DIR)/pins.tcl \
  SARDOAL_MACRO_REACH=$(GRADE_MACRO_REACH) SARDOAL_BALANCE_WITHIN='$(GRADE_BALANCE_WITHIN)' \
  SARDOAL_SYNTH_HELD='$(GRADE_HELD_REGISTERS)' SARDOAL_SYNTH_BOOTH='$(GRADE_BOOTH)' \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(GRADE_WORK) \
  FLOW_VARIANT=$(GRADE_VARIANT) \
  NUM_CORES=$(GRADE_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ABC_CLOCK_PERIOD_IN_PS=$(GRADE_ABC_PERIOD) \
  VERILOG_FILES="`ls $(GRADE_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '`"

grade_period = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(GRADE_RESULTS)/$(1) --clock clk_root --period $(GRADE_ROOT_PS)

.PHONY: grade-src grade-pins grade-synth grade-floorplan grade-place grade-repair grade-cts grade-grt \
  grade-route grade-finish grade-gds grade-period-bad

# The grade's sources: release 1.4's copy (RTL and bench), then the grade's RTL patch. The copy is
# synchronized by content, so files that did not change keep their dates.
grade-src: r14-src
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_BUILD)
	cp -r $(R14_SRC) $(GRADE_SRC).new
	cd $(GRADE_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(GRADE_DIR)/rtl.patch
	mkdir -p $(GRADE_SRC)
	rsync -rc --delete $(GRADE_SRC).new/ $(GRADE_SRC)/
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_BUILD)

# The pin table, from release 1.1's routed database. It is committed; this target writes it again
# and fails if it differs from the committed one.
grade-pins:
	mkdir -p $(GRADE_BUILD)
	PIN_TABLE_ODB=$(GRADE_PIN_SOURCE) PIN_TABLE_OUT=$(GRADE_BUILD)/pins.tcl \
	  PIN_TABLE_SOURCE="from release 1.1's routed database (build/flow/results/asap7/sardoal_dpd/swap_irq/6_final.odb)" \
	  openroad -exit -no_init $(FLOW_ROOT)/scripts/pin_table.tcl > $(GRADE_BUILD)/pins.log 2>&1
	diff $(GRADE_DIR)/pins.tcl $(GRADE_BUILD)/pins.tcl

grade-synth: $(GRADE_SOURCES)
	$(GRADE_MAKE) synth
	$(call grade_period,1_synth.sdc)

grade-floorplan: grade-synth
	$(GRADE_MAKE) floorplan
	$(call grade_period,2_floorplan.sdc)

grade-place: grade-floorplan
	$(GRADE_MAKE) place
	$(call grade_period,3_place.sdc)

# Setup repair with the grade's margin and VT swap, then VT recovery, on the detailed placement's
# database; the result replaces 3_place.odb, which the tree step reads. The stamp keeps the stage
# from running again on its own result. ORFS's run target pipes its log through tee, so the stage
# is judged by the database that it writes.
grade-repair: grade-place
	if [ ! -f $(GRADE_RESULTS)/3_6_grade_repair.done ] || \
	   [ $(GRADE_RESULTS)/3_5_place_dp.odb -nt $(GRADE_RESULTS)/3_6_grade_repair.done ]; then \
	  rm -f $(GRADE_RESULTS)/3_6_grade_repair.odb && \
	  GRADE_REPAIR_MARGIN=$(GRADE_REPAIR_MARGIN) GRADE_REPAIR_INPUT=3_5_place_dp.odb \
	    GRADE_REPAIR_OUTPUT=3_6_grade_repair.odb \
	    $(GRADE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/grade_place_repair.tcl RUN_LOG_NAME_STEM=3_6_grade_repair && \
	  test -s $(GRADE_RESULTS)/3_6_grade_repair.odb && \
	  cp $(GRADE_RESULTS)/3_6_grade_repair.odb $(GRADE_RESULTS)/3_place.odb && \
	  touch $(GRADE_RESULTS)/3_6_grade_repair.done; fi
	grep '^grade_place_repair' $(GRADE_LOGS)/3_6_grade_repair.log

# The tree and global routing load the slow corner alone, and hold is repaired between them with
# the fast corner alone, as in release 1.0's flow (flow/flow.mk).
grade-cts: grade-repair
	$(GRADE_MAKE) cts CORNERS=slow
	$(call grade_period,4_cts.sdc)
	if [ ! -f $(GRADE_RESULTS)/4_2_hold_fast.done ] || [ $(GRADE_RESULTS)/4_1_cts.odb -nt $(GRADE_RESULTS)/4_2_hold_fast.done ]; then \
	  $(GRADE_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_ROOT)/flow/hooks/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_fast && \
	  touch $(GRADE_RESULTS)/4_2_hold_fast.done; fi

grade-grt: grade-cts
	$(GRADE_MAKE) grt CORNERS=slow
	$(call grade_period,5_1_grt.sdc)

grade-route: grade-grt
	$(GRADE_MAKE) route CORNERS=slow
	$(call grade_period,5_route.sdc)

grade-finish: grade-route
	$(GRADE_MAKE) finish
	$(call grade_period,6_final.sdc)

grade-gds: grade-finish

# The period check must refuse the other grade's written constraints. Release 1.4's bad input is
# the grade's bad input with the 1.2 GHz periods put in.
grade-period-bad: $(GRADE_PERIOD_BAD_SDC)
	if $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(GRADE_PERIOD_BAD_SDC) \
	  --clock clk_root --period $(GRADE_ROOT_PS); then echo "check_period passed the $(GRADE_OTHER) constraints"; exit 1; fi

$(BUILD)/release_1_4/period_1200.sdc: $(FLOW_ROOT)/tests/cases/period_1062.sdc
	mkdir -p $(dir $@)
	sed -e '/^#/d' -e 's/941\.1760/833.3330/' -e 's/1882\.3530/1666.6670/' $< > $@

# Pictures of the grade's placement and layout
grade-place-image:
	$(MAKE) --no-print-directory place-image FLOW_WORK=$(GRADE_WORK) FLOW_VARIANT=$(GRADE_VARIANT) IMAGE_STAGE=$(IMAGE_STAGE)
grade-layout-image:
	$(MAKE) --no-print-directory layout-image FLOW_WORK=$(GRADE_WORK) FLOW_VARIANT=$(GRADE_FINAL_VARIANT)
.PHONY: grade-place-image grade-layout-image

# The grade's final database and sign-off, which the own checks and the hand-off read. After an ECO
# of the routed database, GRADE_FINAL_VARIANT names the ECO's variant.
GRADE_FINAL_VARIANT ?= $(GRADE_VARIANT)
GRADE_FINAL = $(GRADE_WORK)/results/asap7/sardoal_dpd/$(GRADE_FINAL_VARIANT)
GRADE_CHAINS ?= $(GRADE_RESULTS)/scan_chains.txt
GRADE_PLAN ?= $(GRADE_OBJECTS)/sardoal_floorplan.json
GRADE_SIGNOFF ?= $(BUILD)/signoff/$(GRADE_LEVEL)

# Sign-off's extraction and timing of the grade's flow result, whose export and parasitics the ECO
# of the routed database reads. Its verdict is not taken, since the ECO has work to do.
grade-flow-timing:
	-SARDOAL_GRADE=$(GRADE_SPEED) signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(GRADE_VARIANT) \
	  --only parasitics,slack --out $(GRADE_FLOW_SIGNOFF)

# Full sign-off of the grade's final database, with [frozen] against release 1.1
grade-signoff:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(GRADE_FINAL_VARIANT) $(SIGNOFF_RECORD) \
	  --out $(GRADE_SIGNOFF)

# The release bars on the grade's final database (nothing may be open), in a folder of its own
# beside the full sign-off that the own checks and the hand-off read
grade-release:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(GRADE_FINAL_VARIANT) --release \
	  --out $(BUILD)/signoff/$(GRADE_LEVEL)_release
.PHONY: grade-flow-timing grade-signoff grade-release

# ECO of the routed database, as a flow variant of its own, on sign-off's export of the flow's
# result and its extraction (make grade-flow-timing): slew and setup at SS in mode func, hold at FF
# in mode func, then hold at FF in mode shift with the routing and the pins set again from the pin
# table. Sign-off of the flow's result found hold misses in shift and capture at the AXI4-Lite
# inputs (-16.1 ps at FF), which the flow's constraints (func with scan_en free) do not time, and
# one in func at FF (-0.06 ps). Sign-off of the first ECO found slew up to 337 ps at SS against 320
# on scan_mode's net to the gates' SE pins and on one net of the engine's queue, and 382 pins
# 1 nm taller than release 1.1's, from the first pin table's centres. The ECO's database stands in
# for the fill stage, so the variant's final report and GDS steps run on it.
GRADE_ECO_VARIANT = $(GRADE_LEVEL)_eco
GRADE_ECO_RESULTS = $(GRADE_WORK)/results/asap7/sardoal_dpd/$(GRADE_ECO_VARIANT)
GRADE_ECO_REPORTS = $(GRADE_WORK)/reports/asap7/sardoal_dpd/$(GRADE_ECO_VARIANT)
GRADE_ECO_LOGS = $(GRADE_WORK)/logs/asap7/sardoal_dpd/$(GRADE_ECO_VARIANT)
GRADE_FLOW_SIGNOFF = $(BUILD)/signoff/$(GRADE_LEVEL)_flow
GRADE_ECO_SETUP_MARGIN ?= 0
# The last session routes every net again, so a net's slew at sign-off can lie well above the
# extraction that the setup session repairs on: release 1.4's first ECOs met 288 ps there and read
# 334.1 ps (win_req in the grade) and 320.7 ps (scan enable pins at 1.0625 GHz) at sign-off.
GRADE_ECO_SLEW_MARGIN ?= 25
GRADE_ECO_FUNC_HOLD_MARGIN ?= 5
GRADE_ECO_SHIFT_HOLD_MARGIN ?= 15
# Release 1.4's last route ended clean within 64 of the router's iterations. The grade's, in run
# align1, was at 2 metal-spacing violations on M3 from iteration 19 to 43: it stops at 24 and the
# repair stage routes the nets at those violations, and those on cells within 1 um, again.
GRADE_ECO_ROUTE_ITER ?= $(if $(filter grade_1200,$(GRADE_LEVEL)),24,64)
# The ECO's sessions run alone, so the grade's take twelve threads (its full route took 17 minutes an
# iteration at six); release 1.4's keep the eight of run align1. A session's result holds at its
# thread count.
GRADE_ECO_CORES ?= $(if $(filter grade_1200,$(GRADE_LEVEL)),12,$(GRADE_CORES))
GRADE_REPAIR_REACH ?= 1.0
GRADE_REPAIR_MAX_PINS ?= 16
grade_eco_session = mkdir -p $(GRADE_ECO_RESULTS) $(GRADE_ECO_REPORTS) $(GRADE_ECO_LOGS) && \
  SARDOAL_GRADE=$(GRADE_SPEED) SARDOAL_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  ECO_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl ECO_REPORTS=$(GRADE_ECO_REPORTS) \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(ECO_FILL_CELLS)' $(1) \
  openroad -exit -no_init -no_splash -threads $(GRADE_ECO_CORES) $(FLOW_ROOT)/flow/eco/grade_eco.tcl \
  > $(GRADE_ECO_LOGS)/$(2).log 2>&1; status=$$?; grep '^ECO' $(GRADE_ECO_LOGS)/$(2).log; test $$status -eq 0
GRADE_ECO_EXPORT = $(GRADE_FLOW_SIGNOFF)/layout/final.odb
grade_eco_setup = ECO_KIND=setup ECO_MARGIN=$(GRADE_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(GRADE_ECO_SLEW_MARGIN) ECO_ROUTE=0 \
  ECO_DATABASE=$(GRADE_ECO_EXPORT) ECO_SPEF=$(GRADE_FLOW_SIGNOFF)/parasitics/SS.spef \
  ECO_STA_TCL=$(GRADE_FLOW_SIGNOFF)/timing/func/SS/sta.tcl ECO_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc \
  ECO_OUT=$(GRADE_ECO_RESULTS)/6_0_setup.odb ECO_TOUCHED=$(GRADE_ECO_REPORTS)/setup_nets.txt
grade_eco_func = ECO_KIND=hold ECO_MARGIN=$(GRADE_ECO_FUNC_HOLD_MARGIN) ECO_ROUTE=0 \
  ECO_DATABASE=$(GRADE_ECO_RESULTS)/6_0_setup.odb ECO_CHANGED_NETS=$(GRADE_ECO_REPORTS)/setup_nets.txt \
  ECO_SPEF=$(GRADE_FLOW_SIGNOFF)/parasitics/FF.spef ECO_STA_TCL=$(GRADE_FLOW_SIGNOFF)/timing/func/FF/sta.tcl \
  ECO_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc ECO_OUT=$(GRADE_ECO_RESULTS)/6_0_func.odb \
  ECO_TOUCHED=$(GRADE_ECO_REPORTS)/func_nets.txt
grade_eco_shift = ECO_KIND=hold ECO_MARGIN=$(GRADE_ECO_SHIFT_HOLD_MARGIN) ECO_ROUTE=1 ECO_ROUTE_ITER=$(GRADE_ECO_ROUTE_ITER) \
  ECO_DATABASE=$(GRADE_ECO_RESULTS)/6_0_func.odb ECO_CHANGED_NETS=$(GRADE_ECO_REPORTS)/func_nets.txt \
  ECO_SPEF=$(GRADE_FLOW_SIGNOFF)/parasitics/FF.spef ECO_STA_TCL=$(GRADE_FLOW_SIGNOFF)/timing/shift/FF/sta.tcl \
  ECO_SDC=$(FLOW_ROOT)/flow/sdc/shift.sdc ECO_OUT=$(GRADE_ECO_RESULTS)/6_0_shift.odb \
  ECO_TOUCHED=$(GRADE_ECO_REPORTS)/eco_nets.txt ECO_PIN_TABLE=$(GRADE_DIR)/pins.tcl

.PHONY: grade-eco grade-eco-bad
grade-eco:
	test -f $(GRADE_ECO_EXPORT)
	rm -f $(GRADE_ECO_RESULTS)/6_0_*.odb $(GRADE_ECO_RESULTS)/6_1_fill.odb
	$(call grade_eco_session,$(grade_eco_setup),6_0_setup)
	$(call grade_eco_session,$(grade_eco_func),6_0_func)
	$(MAKE) --no-print-directory grade-eco-route

# The ECO's last two sessions: hold in mode shift with the block routed again, and the repair of any
# violations that the router left (flow/eco/route_repair.tcl), which writes the fill database.
.PHONY: grade-eco-route grade-eco-repair
grade-eco-route:
	test -f $(GRADE_ECO_RESULTS)/6_0_func.odb
	rm -f $(GRADE_ECO_RESULTS)/6_0_shift.odb $(GRADE_ECO_RESULTS)/6_1_fill.odb $(GRADE_ECO_REPORTS)/eco_route_drc.rpt
	$(call grade_eco_session,$(grade_eco_shift),6_0_shift)
	$(MAKE) --no-print-directory grade-eco-repair

grade-eco-repair:
	test -f $(GRADE_ECO_RESULTS)/6_0_shift.odb
	rm -f $(GRADE_ECO_RESULTS)/6_1_fill.odb $(GRADE_ECO_REPORTS)/repair_drc.rpt
	mkdir -p $(GRADE_ECO_LOGS) && REPAIR_REACH=$(GRADE_REPAIR_REACH) REPAIR_MAX_PINS=$(GRADE_REPAIR_MAX_PINS) REPAIR_DRC=$(GRADE_ECO_REPORTS)/eco_route_drc.rpt \
	  REPAIR_DATABASE=$(GRADE_ECO_RESULTS)/6_0_shift.odb REPAIR_OUT=$(GRADE_ECO_RESULTS)/6_1_fill.odb \
	  REPAIR_REPORT=$(GRADE_ECO_REPORTS)/repair_drc.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 FILL_CELLS='$(ECO_FILL_CELLS)' \
	  openroad -exit -no_init -no_splash -threads $(GRADE_ECO_CORES) $(FLOW_ROOT)/flow/eco/route_repair.tcl \
	  > $(GRADE_ECO_LOGS)/6_0_repair.log 2>&1; status=$$?; grep '^REPAIR' $(GRADE_ECO_LOGS)/6_0_repair.log; test $$status -eq 0
	if test -f $(GRADE_ECO_REPORTS)/repair_drc.rpt; then ! grep -m3 'violation type' $(GRADE_ECO_REPORTS)/repair_drc.rpt; fi
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_ECO_RESULTS)/6_1_fill.sdc
	$(GRADE_MAKE) FLOW_VARIANT=$(GRADE_ECO_VARIANT) do-6_report do-gds
	$(call grade_period,../$(GRADE_ECO_VARIANT)/6_1_fill.sdc)

# The ECO must stop on the flow's own database, whose escaped names the extraction does not match.
grade-eco-bad:
	if $(call grade_eco_session,$(grade_eco_func) ECO_DATABASE=$(GRADE_RESULTS)/6_final.odb ECO_CHANGED_NETS= \
	  ECO_OUT=$(GRADE_ECO_RESULTS)/bad.odb ECO_TOUCHED=$(GRADE_ECO_REPORTS)/bad_nets.txt,6_0_bad); then \
	  echo "grade_eco passed the flow's database"; exit 1; fi
	grep -E '^ECO FAIL annotation: driver clkbuf_.*u_passthrough.*has no extracted wire' $(GRADE_ECO_LOGS)/6_0_bad.log | head -3 | grep .
	grep '^ECO stop:' $(GRADE_ECO_LOGS)/6_0_bad.log
	test ! -f $(GRADE_ECO_RESULTS)/bad.odb

# The grade from a clean checkout, at one commit. Two lanes side by side: release 1.0's flow at its
# eight threads, its timing, hold ECO and extraction, and release 1.1's ECO, which give the start
# of sign-off's [frozen] check; and the grade's flow at six threads, sign-off's timing of its result
# and the grade's ECO. Then the pin table written again from release 1.1's rebuilt database and
# compared with the committed one, the grade's full sign-off, and its own checks and hand-off side
# by side.
# Each step writes a log of its own in build/grade_1200/logs, printed when its lane ends.
GRADE_CHAIN_LOGS = $(GRADE_BUILD)/logs
GRADE_CHAIN_STEPS = release_lane grade_lane grade_pins grade_signoff grade_own grade_handoff grade_crossings grade_capture
grade_stamp = echo "=== `date -u +%H:%M:%S` $(1)"
grade_side = ( $(MAKE) --no-print-directory $(1) > $(GRADE_CHAIN_LOGS)/$(2).log 2>&1; echo $$? > $(GRADE_CHAIN_LOGS)/$(2).status ) &
grade_show = tail -40 $(GRADE_CHAIN_LOGS)/$(1).log; echo "=== $(1) exit `cat $(GRADE_CHAIN_LOGS)/$(1).status`"

.PHONY: grade-1200 grade-release-lane grade-lane
grade-release-lane:
	@$(call grade_stamp,release 1.0 flow)
	$(MAKE) --no-print-directory gds
	@$(call grade_stamp,timing of release 1.0's flow result)
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=base --only parasitics,slack --out $(BUILD)/signoff/full
	@$(call grade_stamp,hold ECO of release 1.0)
	$(MAKE) --no-print-directory eco
	@$(call grade_stamp,extraction and timing of release 1.0)
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics,slack --out $(BUILD)/signoff/eco
	@$(call grade_stamp,ECO of release 1.1)
	$(MAKE) --no-print-directory swap-eco
	@$(call grade_stamp,end of the release lane)

grade-lane:
	@$(call grade_stamp,$(GRADE_NOUN) flow)
	$(MAKE) --no-print-directory grade-gds
	@$(call grade_stamp,timing of $(GRADE_OF) flow result)
	$(MAKE) --no-print-directory grade-flow-timing
	@$(call grade_stamp,$(GRADE_NOUN) ECO)
	$(MAKE) --no-print-directory grade-eco grade-eco-bad
	@$(call grade_stamp,end of the $(GRADE_NOUN) lane)

grade-1200:
	@rm -rf $(GRADE_CHAIN_LOGS); mkdir -p $(GRADE_CHAIN_LOGS)
	@$(call grade_stamp,release lane beside the grade lane)
	@$(call grade_side,grade-release-lane,release_lane) $(call grade_side,grade-lane,grade_lane) \
	wait; $(call grade_show,release_lane); $(call grade_show,grade_lane)
	@$(call grade_stamp,pin table from release 1.1's rebuilt database)
	@$(MAKE) --no-print-directory grade-pins > $(GRADE_CHAIN_LOGS)/grade_pins.log 2>&1; echo $$? > $(GRADE_CHAIN_LOGS)/grade_pins.status; \
	$(call grade_show,grade_pins)
	@$(call grade_stamp,sign-off of the grade)
	@if [ `cat $(GRADE_CHAIN_LOGS)/release_lane.status``cat $(GRADE_CHAIN_LOGS)/grade_lane.status` = 00 ]; then \
	  $(MAKE) --no-print-directory grade-signoff GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT) > $(GRADE_CHAIN_LOGS)/grade_signoff.log 2>&1; \
	  echo $$? > $(GRADE_CHAIN_LOGS)/grade_signoff.status; else echo 1 > $(GRADE_CHAIN_LOGS)/grade_signoff.status; fi; \
	$(call grade_show,grade_signoff)
	@$(call grade_stamp,own checks and hand-off of the grade)
	@$(call grade_side,grade-own GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT),grade_own) \
	$(call grade_side,grade-handoff GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT),grade_handoff) \
	$(call grade_side,grade-crossings GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT),grade_crossings) \
	$(call grade_side,grade-cap-analysis GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT),grade_capture) \
	wait; for step in grade_own grade_handoff grade_crossings grade_capture; do $(call grade_show,$$step); done
	@$(call grade_stamp,end)
	@cd $(GRADE_CHAIN_LOGS) && for step in $(GRADE_CHAIN_STEPS); do echo "$$step exit `cat $$step.status`"; done; \
	test `cat $(addsuffix .status,$(GRADE_CHAIN_STEPS)) | tr -d '0\n' | wc -c` -eq 0

# Worst path of each class (scripts/grade_paths.tcl) on the grade's signed-off database, at SS and
# FF in every mode, on sign-off's export and extraction
GRADE_PATHS_OUT ?= $(GRADE_BUILD)/paths
.PHONY: grade-paths
grade-paths:
	$(MAKE) --no-print-directory grade-study-sta GRADE_STUDY_GRADE=$(GRADE_SPEED) GRADE_STUDY_SIGNOFF=$(GRADE_SIGNOFF) \
	  GRADE_STUDY_OUT=$(GRADE_PATHS_OUT) GRADE_STUDY_CORNERS="SS FF" GRADE_STUDY_JOBS=3

# The held registers' selection checks (flow/hooks/synth.tcl) on a bad input: synthesis of the
# grade's sources with a name that selects no flip-flop must stop on the assertion, in a scratch
# work folder.
GRADE_HELD_BAD_WORK = $(GRADE_BUILD)/held_bad
.PHONY: grade-held-bad
grade-held-bad: $(GRADE_SOURCES)
	rm -rf $(GRADE_HELD_BAD_WORK)
	mkdir -p $(GRADE_HELD_BAD_WORK)
	if $(GRADE_MAKE) WORK_HOME=$(GRADE_HELD_BAD_WORK) SARDOAL_SYNTH_HELD='ref_we no_such_register' synth \
	  > $(GRADE_HELD_BAD_WORK)/synth.log 2>&1; then \
	  echo "grade-held-bad: synthesis passed a held name that selects no flip-flop"; exit 1; fi
	grep -m 1 'Assertion failed: selection contains 0 elements.*w:no_such_register' $(GRADE_HELD_BAD_WORK)/synth.log
	test ! -f $(GRADE_HELD_BAD_WORK)/results/asap7/sardoal_dpd/$(GRADE_VARIANT)/1_2_yosys.v

# The Booth setting's bad input: a module without a multiplier must stop synthesis on its selection
# assertion, before any netlist is written.
GRADE_BOOTH_BAD_WORK = $(GRADE_BUILD)/booth_bad
.PHONY: grade-booth-bad
grade-booth-bad: $(GRADE_SOURCES)
	rm -rf $(GRADE_BOOTH_BAD_WORK)
	mkdir -p $(GRADE_BOOTH_BAD_WORK)
	if $(GRADE_MAKE) WORK_HOME=$(GRADE_BOOTH_BAD_WORK) SARDOAL_SYNTH_BOOTH='dpd_capture dpd_regs' synth \
	  > $(GRADE_BOOTH_BAD_WORK)/synth.log 2>&1; then \
	  echo "grade-booth-bad: synthesis passed a Booth module without a multiplier"; exit 1; fi
	grep -m 1 'Assertion failed: selection contains 0 elements.*dpd_regs' $(GRADE_BOOTH_BAD_WORK)/synth.log
	test ! -f $(GRADE_BOOTH_BAD_WORK)/results/asap7/sardoal_dpd/$(GRADE_VARIANT)/1_2_yosys.v
