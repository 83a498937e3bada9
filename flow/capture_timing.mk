# Release 1.2, timed scan capture: the capture-mode analysis of the routed block, included from the
# Makefile

CAP_VARIANT = capture_timing
CAP_RESULTS = $(FLOW_WORK)/results/asap7/sardoal_dpd/$(CAP_VARIANT)
CAP_REPORTS = $(FLOW_WORK)/reports/asap7/sardoal_dpd/$(CAP_VARIANT)
CAP_LOGS = $(FLOW_WORK)/logs/asap7/sardoal_dpd/$(CAP_VARIANT)
CAP_WORK = $(BUILD)/eco/capture_timing/work
CAP_CONFIG = signoff/sardoal_dpd_capture_timing.toml
CAP_THREADS ?= 2

# The kit's clock gates carry a condition on their clock arc, and with scan_mode at 1 OpenSTA then
# passes no clock through them, so every session here reads copies of the sequential Liberty
# without it, as sign-off does.
CAP_LIBERTY = $(CAP_WORK)/liberty
CAP_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
cap_lib = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(CAP_LIBERTY)/$(notdir $(file)),$(file)))
cap_libs = $(call cap_lib,$(call check_libs,$(1)))

.PHONY: cap-liberty cap-analysis

cap-liberty:
	@mkdir -p $(CAP_LIBERTY)
	@for file in $(foreach corner,SS TT FF,$(foreach file,$(call check_libs,$(corner)),$(if $(findstring _SEQ_,$(file)),$(file)))); do \
	  test `grep -c '$(CAP_GATE_CONDITION)' $$file` -gt 0 || { echo "cap-liberty: no clock-gate condition in $$file"; exit 1; }; \
	  grep -v '$(CAP_GATE_CONDITION)' $$file > $(CAP_LIBERTY)/`basename $$file` || exit 1; \
	done

# Capture-mode paths at SS, TT and FF on one database, each corner in a session of its own, with
# the insertion delay of every func tree under clk_scan and the hold and setup endpoints below
# 20 ps by the trees at their two ends. By default the database is release 1.1's, with its
# sign-off's extraction.
CAP_ANALYSIS_ODB ?= $(SWAP_RESULTS)/6_final.odb
CAP_ANALYSIS_SIGNOFF ?= $(BUILD)/signoff/swap_irq
CAP_ANALYSIS_OUT ?= $(CAP_WORK)/analysis
cap_analysis_session = CAPTURE_CORNER=$(1) CAPTURE_ODB=$(CAP_ANALYSIS_ODB) \
  CAPTURE_SPEF=$(CAP_ANALYSIS_SIGNOFF)/parasitics/$(1).spef CAPTURE_SDC=$(FLOW_ROOT)/flow/sdc/capture.sdc \
  CAPTURE_LIBERTY='$(call cap_libs,$(1))' CAPTURE_RESULT=$(CAP_ANALYSIS_OUT)/capture_$(1).tsv \
  openroad -exit -no_init -no_splash -threads $(CAP_THREADS) $(FLOW_ROOT)/scripts/capture_paths.tcl \
  > $(CAP_ANALYSIS_OUT)/capture_$(1).log 2>&1
cap-analysis: cap-liberty
	@mkdir -p $(CAP_ANALYSIS_OUT)
	@status=0; \
	$(foreach corner,SS TT FF,( $(call cap_analysis_session,$(corner)) ) || status=1; \
	  grep -E '^(INFO|FAIL|Error|capture_paths)' $(CAP_ANALYSIS_OUT)/capture_$(corner).log;) \
	test $$status -eq 0

# Our clock check in capture: each func tree's insertion delay and skew under clk_scan, and the
# offsets between the trees, at the slow and the fast corner
.PHONY: clock-check-scan
clock-check-scan: cap-liberty
	@$(call clock_session,slow,clock_scan,CLOCK_MODE=capture CLOCK_SDC=$(FLOW_ROOT)/flow/sdc/capture.sdc CLOCK_LIBERTY='$(call cap_libs,SS)'); \
	slow=$$?; $(call clock_lines,clock_scan,slow); \
	$(call clock_session,fast,clock_scan,CLOCK_MODE=capture CLOCK_SDC=$(FLOW_ROOT)/flow/sdc/capture.sdc CLOCK_LIBERTY='$(call cap_libs,FF)'); \
	fast=$$?; $(call clock_lines,clock_scan,fast); \
	test $$slow -eq 0 -a $$fast -eq 0

# The ECO stage on release 1.1's final database, with that sign-off's extraction and library lists:
# hold in mode capture at each corner of CAP_HOLD_CORNERS, one session a corner, then hold in mode
# func at FF and the routing of the touched nets, then the variant's final report and GDS.
CAP_START = $(SWAP_RESULTS)/6_final.odb
CAP_START_SIGNOFF ?= $(BUILD)/signoff/swap_irq
CAP_HOLD_CORNERS ?= FF
CAP_HOLD_MARGIN ?= 5
CAP_FUNC_MARGIN ?= 5

CAP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(CAP_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

CAP_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl \
  ECO_STATE=$(CAP_WORK)/start_state.tcl ECO_REMOVED_FILL=$(CAP_REPORTS)/fill_removed.txt \
  ECO_REPORTS=$(CAP_REPORTS) ECO_FIGURES=$(CAP_REPORTS)/eco_figures.txt ECO_TOUCHED=$(CAP_REPORTS)/nets_rerouted.txt \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(ECO_FILL_CELLS)'
CAP_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/eco/capture_timing_eco.tcl

.PHONY: cap-eco cap-eco-hold cap-eco-route

cap-eco: cap-eco-hold cap-eco-route

cap-eco-hold:
	mkdir -p $(CAP_RESULTS) $(CAP_REPORTS) $(CAP_LOGS) $(CAP_WORK)
	test -f $(CAP_START) -a -f $(CAP_START_SIGNOFF)/parasitics/FF.spef -a -f $(CAP_START_SIGNOFF)/timing/func/FF/sta.tcl
	@previous=$(CAP_START); first=1; \
	for corner in $(CAP_HOLD_CORNERS); do \
	  out=$(CAP_RESULTS)/6_0_capture_$$corner.odb; log=$(CAP_LOGS)/6_0_capture_$$corner.log; \
	  $(CAP_ECO_ENV) ECO_PHASE=capture ECO_FIRST=$$first ECO_DATABASE=$$previous ECO_OUT=$$out \
	    ECO_SDC=$(FLOW_ROOT)/flow/sdc/capture.sdc ECO_HOLD_MARGIN=$(CAP_HOLD_MARGIN) \
	    ECO_STA_TCL=$(CAP_START_SIGNOFF)/timing/func/$$corner/sta.tcl ECO_SPEF=$(CAP_START_SIGNOFF)/parasitics/$$corner.spef \
	    $(CAP_OPENROAD) > $$log 2>&1; status=$$?; grep '^ECO' $$log; test $$status -eq 0 || exit 1; \
	  previous=$$out; first=0; \
	done

cap-eco-route:
	$(CAP_ECO_ENV) ECO_PHASE=func ECO_FIRST=0 ECO_DATABASE=$(CAP_RESULTS)/6_0_capture_$(lastword $(CAP_HOLD_CORNERS)).odb \
	  ECO_OUT=$(CAP_RESULTS)/6_1_fill.odb ECO_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc ECO_HOLD_MARGIN=$(CAP_FUNC_MARGIN) \
	  ECO_STA_TCL=$(CAP_START_SIGNOFF)/timing/func/FF/sta.tcl ECO_SPEF=$(CAP_START_SIGNOFF)/parasitics/FF.spef \
	  $(CAP_OPENROAD) > $(CAP_LOGS)/6_0_route.log 2>&1
	grep '^ECO' $(CAP_LOGS)/6_0_route.log
	cp $(SWAP_RESULTS)/6_1_fill.sdc $(CAP_RESULTS)/6_1_fill.sdc
	cp $(SWAP_RESULTS)/scan_chains.txt $(CAP_RESULTS)/scan_chains.txt
	$(CAP_MAKE) do-6_report do-gds

# The capture branch of the clock check must refuse a mode in which no clock reaches the sinks:
# the capture constraints with scan_mode held at 0, so that clk_scan stops at the multiplexers.
clock-check-scan-bad: cap-liberty
	@mkdir -p $(CAP_WORK)
	@sed 's/^set_case_analysis 1 \[get_ports scan_mode\]$$/set_case_analysis 0 [get_ports scan_mode]/' \
	  $(FLOW_ROOT)/flow/sdc/capture.sdc > $(CAP_WORK)/capture_scan_off.sdc
	@test `grep -c 'set_case_analysis 0 \[get_ports scan_mode\]' $(CAP_WORK)/capture_scan_off.sdc` -eq 1
	@if $(call clock_session,slow,clock_scan_bad,CLOCK_MODE=capture CLOCK_SDC=$(CAP_WORK)/capture_scan_off.sdc CLOCK_LIBERTY='$(call cap_libs,SS)'); then \
	  echo "clock_report passed a capture mode that clocks no register"; exit 1; fi
	@$(call clock_lines,clock_scan_bad,slow) | grep -E '^FAIL slow clocked sinks:'

.PHONY: clock-check-scan-bad cap-signoff cap-own cap-handoff cap-image

# Sign-off of the ECO's layout, with its own configuration
cap-signoff:
	signoff run $(CAP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/capture_timing

# Our own checks on the ECO's database, each with the bad input that it must refuse, and the clock
# trees under clk_scan. The RTL is release 1.1's, so the four-state simulation runs on its copy.
CAP_OWN = clock-check clock-check-scan clock-check-bad clock-check-scan-bad layout-check layout-check-bad \
  scan-sim scan-sim-bad swap-xprop-sim xprop-sim-bad
CAP_OWN_FILES = FLOW_VARIANT=$(CAP_VARIANT) CHECK_ODB=$(CAP_RESULTS)/6_final.odb CHECK_SPEF=$(CAP_RESULTS)/6_final.spef \
  CHECK_PLAN=$(FLOW_WORK)/objects/asap7/sardoal_dpd/base/sardoal_floorplan.json \
  NETLIST=$(CAP_RESULTS)/6_final.v SCAN_CHAINS=$(CAP_RESULTS)/scan_chains.txt SIMS_WORK=$(BUILD)/sims/capture_timing
cap-own:
	@passed=0; failed=0; \
	for step in $(CAP_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(CAP_OWN_FILES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks of release 1.2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Pictures of the ECO: the whole placement with the new cells in red
cap-image:
	openroad -python -exit -no_init $(FLOW_ROOT)/scripts/place_dump.py --odb $(CAP_RESULTS)/6_final.odb \
	  --new-from $(CAP_START) --out $(CAP_WORK)/boxes.txt > $(CAP_LOGS)/image.log 2>&1
	klayout -b -r $(FLOW_ROOT)/scripts/place_image.py -rd boxes=$(CAP_WORK)/boxes.txt \
	  -rd image=$(CAP_WORK)/layout.png -rd width=600 >> $(CAP_LOGS)/image.log 2>&1
