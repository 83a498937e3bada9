# The 1.2 GHz grade, sardoal_dpd_1200: sources, flow and stage checks, included from the Makefile
#
# The grade is release 1.1's function with the grade's RTL change (grade_1200/rtl.patch), built in
# a work folder and variant of its own, so that build/flow and releases 1.0 to 1.2 are never
# touched. Every setting is that of flow/config.mk, but for:
#   - SARDOAL_GRADE=1200, which the constraints and the clock-tree hook read (flow/sdc/grade_1200.tcl);
#   - the pins, placed and fixed from release 1.1's pin table (grade_1200/pins.tcl);
#   - a repair stage between placement and the clock tree (scripts/grade_place_repair.tcl);
#   - six threads, so that release 1.0 and 1.1 can be rebuilt beside it at their own eight.
# Each stage's written SDC is checked for clk_root at the grade's period (scripts/check_period.py),
# since the constraints fall back to the 1.0625 GHz grade when SARDOAL_GRADE is unset.

GRADE_DIR = $(FLOW_ROOT)/grade_1200
GRADE_BUILD = $(BUILD)/grade_1200
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_WORK = $(GRADE_BUILD)/flow
GRADE_VARIANT = grade_1200
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_LOGS = $(GRADE_WORK)/logs/asap7/sardoal_dpd/$(GRADE_VARIANT)
GRADE_OBJECTS = $(GRADE_WORK)/objects/asap7/sardoal_dpd/$(GRADE_VARIANT)
override GRADE_CORES := 6
GRADE_ROOT_PS = 833.333
GRADE_REPAIR_MARGIN = 140
GRADE_PIN_SOURCE = $(FLOW_RESULTS)/../swap_irq/6_final.odb

# ABC_CLOCK_PERIOD_IN_PS is given for the record only: the flow's synthesis script maps for area
# and does not read it (the trial's netlist was the same bit for bit at 833 and 941 ps).
GRADE_MAKE = SARDOAL_GRADE=1200 SARDOAL_PIN_TABLE=$(GRADE_DIR)/pins.tcl \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(GRADE_WORK) \
  FLOW_VARIANT=$(GRADE_VARIANT) \
  NUM_CORES=$(GRADE_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ABC_CLOCK_PERIOD_IN_PS=833 \
  VERILOG_FILES="`ls $(GRADE_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '`"

grade_period = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(GRADE_RESULTS)/$(1) --clock clk_root --period $(GRADE_ROOT_PS)

.PHONY: grade-src grade-pins grade-synth grade-floorplan grade-place grade-repair grade-cts grade-grt \
  grade-route grade-finish grade-gds grade-period-bad

# The grade's sources: release 1.1's patched copy (RTL and bench), then the grade's RTL patch. The
# copy is synchronized by content, so files that did not change keep their dates.
grade-src: swap-src
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_BUILD)
	cp -r $(SWAP_SRC) $(GRADE_SRC).new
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

grade-synth: grade-src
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

# The period check must refuse the 1.0625 GHz grade's written constraints.
grade-period-bad:
	if $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(FLOW_ROOT)/tests/cases/period_1062.sdc \
	  --clock clk_root --period $(GRADE_ROOT_PS); then echo "check_period passed the 1.0625 GHz constraints"; exit 1; fi

# Pictures of the grade's placement and layout
grade-place-image:
	$(MAKE) --no-print-directory place-image FLOW_WORK=$(GRADE_WORK) FLOW_VARIANT=$(GRADE_VARIANT) IMAGE_STAGE=$(IMAGE_STAGE)
grade-layout-image:
	$(MAKE) --no-print-directory layout-image FLOW_WORK=$(GRADE_WORK) FLOW_VARIANT=$(GRADE_VARIANT)
.PHONY: grade-place-image grade-layout-image

# The grade's final database and sign-off, which the own checks and the hand-off read. After an ECO
# of the routed database, GRADE_FINAL_VARIANT names the ECO's variant.
GRADE_FINAL_VARIANT ?= $(GRADE_VARIANT)
GRADE_FINAL = $(GRADE_WORK)/results/asap7/sardoal_dpd/$(GRADE_FINAL_VARIANT)
GRADE_CHAINS ?= $(GRADE_RESULTS)/scan_chains.txt
GRADE_PLAN ?= $(GRADE_OBJECTS)/sardoal_floorplan.json
GRADE_SIGNOFF ?= $(BUILD)/signoff/grade_1200
