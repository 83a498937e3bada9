# Release 1.2, scan capture timed: the capture-mode analysis, sign-off, own checks and hand-off of
# the routed block, included from the Makefile
#
# Capture meets setup and hold at every corner on release 1.1's routed database as it stands, so
# release 1.2 changes no cell and no wire. Its database is release 1.1's, judged with the three
# modes and the new hand-off views.

CAP_RESULTS = $(SWAP_RESULTS)
CAP_WORK = $(BUILD)/capture_timing
CAP_CONFIG = signoff/sardoal_dpd_capture_timing.toml
CAP_THREADS ?= 2

# The kit's clock gates carry a condition on their clock arc, and with scan_mode at 1 OpenSTA then
# passes no clock through them, so every session here reads copies of the sequential Liberty
# without it, as sign-off does.
CAP_LIBERTY = $(CAP_WORK)/liberty
CAP_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
cap_lib = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(CAP_LIBERTY)/$(notdir $(file)),$(file)))
cap_libs = $(call cap_lib,$(call check_libs,$(1)))

.PHONY: cap-liberty cap-analysis cap-analysis-bad cap-analysis-one

cap-liberty:
	@mkdir -p $(CAP_LIBERTY)
	@for file in $(foreach corner,SS TT FF,$(foreach file,$(call check_libs,$(corner)),$(if $(findstring _SEQ_,$(file)),$(file)))); do \
	  test `grep -c '$(CAP_GATE_CONDITION)' $$file` -gt 0 || { echo "cap-liberty: no clock-gate condition in $$file"; exit 1; }; \
	  grep -v '$(CAP_GATE_CONDITION)' $$file > $(CAP_LIBERTY)/`basename $$file` || exit 1; \
	done

# Capture-mode paths at SS, TT and FF on one database, each corner in a session of its own, with
# the insertion delay of every func tree under clk_scan and the hold and setup endpoints below
# 20 ps by the trees at their two ends, then the bad input that the analysis must refuse
# (cap-analysis-bad). By default the database is release 1.1's as its sign-off
# exported it, with that sign-off's extraction: the export names every net as the extraction does,
# where the flow's file escapes a '/' inside a flat name (the passthrough clock trees).
CAP_ANALYSIS_SIGNOFF ?= $(BUILD)/signoff/swap_irq
CAP_ANALYSIS_ODB ?= $(CAP_ANALYSIS_SIGNOFF)/layout/final.odb
CAP_ANALYSIS_OUT ?= $(CAP_WORK)/analysis
cap_analysis_session = CAPTURE_CORNER=$(1) CAPTURE_ODB=$(CAP_ANALYSIS_ODB) \
  CAPTURE_SPEF=$(CAP_ANALYSIS_SIGNOFF)/parasitics/$(1).spef CAPTURE_SDC=$(FLOW_ROOT)/flow/sdc/capture.sdc \
  CAPTURE_LIBERTY='$(call cap_libs,$(1))' CAPTURE_RESULT=$(CAP_ANALYSIS_OUT)/capture_$(1).tsv \
  CAPTURE_SCAN_EN_DELAY=$(CAP_SCAN_EN_DELAY) \
  openroad -exit -no_init -no_splash -threads $(CAP_THREADS) $(FLOW_ROOT)/scripts/capture_paths.tcl \
  > $(CAP_ANALYSIS_OUT)/capture_$(1).log 2>&1
cap-analysis: cap-liberty
	@mkdir -p $(CAP_ANALYSIS_OUT)
	@status=0; \
	$(foreach corner,SS TT FF,( $(call cap_analysis_session,$(corner)) ) || status=1; \
	  grep -E '^(INFO|FAIL|Error|capture_paths)' $(CAP_ANALYSIS_OUT)/capture_$(corner).log;) \
	test $$status -eq 0
	@$(MAKE) --no-print-directory cap-analysis-bad

# The analysis must refuse an extraction that leaves nets of the database without wires: the flow's
# own file of release 1.1, whose escaped names the sign-off extraction does not match. It must also
# refuse scan_en launched 4.5 ns after the falling edge, which leaves its enables too little time.
CAP_SCAN_EN_DELAY ?=
cap-analysis-bad: cap-liberty
	@mkdir -p $(CAP_ANALYSIS_OUT)_bad $(CAP_ANALYSIS_OUT)_late
	@if $(MAKE) --no-print-directory cap-analysis-one CAP_ANALYSIS_ODB=$(SWAP_RESULTS)/6_final.odb \
	  CAP_ANALYSIS_OUT=$(CAP_ANALYSIS_OUT)_bad CAP_ANALYSIS_CORNER=FF; then \
	  echo "capture_paths passed a database that the extraction does not annotate"; exit 1; fi
	@grep -E '^FAIL FF parasitics: driver clkbuf_.*u_passthrough.*_clk/Y has no extracted wire' \
	  $(CAP_ANALYSIS_OUT)_bad/capture_FF.log | head -3 | grep .
	@if $(MAKE) --no-print-directory cap-analysis-one CAP_ANALYSIS_OUT=$(CAP_ANALYSIS_OUT)_late \
	  CAP_ANALYSIS_CORNER=FF CAP_SCAN_EN_DELAY=4500; then \
	  echo "capture_paths passed scan_en launched 4.5 ns late"; exit 1; fi
	@grep -E '^FAIL FF scan_en setup: [0-9]+ endpoints below 0' $(CAP_ANALYSIS_OUT)_late/capture_FF.log

# One corner of the analysis
CAP_ANALYSIS_CORNER ?= FF
cap-analysis-one: cap-liberty
	@mkdir -p $(CAP_ANALYSIS_OUT)
	@$(call cap_analysis_session,$(CAP_ANALYSIS_CORNER)); status=$$?; \
	  grep -E '^(INFO|FAIL|Error|capture_paths)' $(CAP_ANALYSIS_OUT)/capture_$(CAP_ANALYSIS_CORNER).log; \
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

# The capture branch of the clock check must refuse a mode in which no clock reaches the sinks:
# the capture constraints with scan_mode held at 0, so that clk_scan stops at the multiplexers. The
# copy reads the grade's file beside it, so the grade files go along.
clock-check-scan-bad: cap-liberty
	@mkdir -p $(CAP_WORK)
	@sed 's/^set_case_analysis 1 \[get_ports scan_mode\]$$/set_case_analysis 0 [get_ports scan_mode]/' \
	  $(FLOW_ROOT)/flow/sdc/capture.sdc > $(CAP_WORK)/capture_scan_off.sdc
	@cp $(FLOW_ROOT)/flow/sdc/grade.tcl $(FLOW_ROOT)/flow/sdc/grade_*.tcl $(CAP_WORK)/
	@test `grep -c 'set_case_analysis 0 \[get_ports scan_mode\]' $(CAP_WORK)/capture_scan_off.sdc` -eq 1
	@if $(call clock_session,slow,clock_scan_bad,CLOCK_MODE=capture CLOCK_SDC=$(CAP_WORK)/capture_scan_off.sdc CLOCK_LIBERTY='$(call cap_libs,SS)'); then \
	  echo "clock_report passed a capture mode that clocks no register"; exit 1; fi
	@$(call clock_lines,clock_scan_bad,slow) | grep -E '^FAIL slow clocked sinks:'

.PHONY: clock-check-scan-bad cap-signoff cap-own

# Sign-off of release 1.2, with its own configuration
cap-signoff:
	signoff run $(CAP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/capture_timing

# Our own checks on the database, each with the bad input that it must refuse, and the clock trees
# under clk_scan. The RTL is release 1.1's, so the four-state simulation runs on its copy.
CAP_OWN = clock-check clock-check-scan clock-check-bad clock-check-scan-bad layout-check layout-check-bad \
  scan-sim scan-sim-bad swap-xprop-sim xprop-sim-bad
CAP_OWN_FILES = FLOW_VARIANT=capture_timing CHECK_ODB=$(CAP_RESULTS)/6_final.odb CHECK_SPEF=$(CAP_RESULTS)/6_final.spef \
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

# Hand-off of release 1.2: release 1.1's views again, with TT beside SS and FF, the SDC of all three
# modes, AXI4-Lite and irq arcs and an early companion in the func models, models of mode shift,
# the model QA and the document. The crossing table is release 1.1's, since the database is.
CAP_VIEWS = VIEWS_DIR=$(BUILD)/views_capture_timing VIEWS_RESULTS=$(CAP_RESULTS) \
  VIEWS_SIGNOFF=$(BUILD)/signoff/capture_timing VIEWS_CHAINS=$(CAP_RESULTS)/scan_chains.txt \
  VIEWS_CORNERS="ss tt ff" VIEWS_MODES="func shift capture" VIEWS_AXI=1 VIEWS_EARLY=1 VIEWS_MODEL_MODES=shift \
  MODELS_QA_CORNERS="ss tt ff" VIEWS_QA=$(BUILD)/views_capture_timing_work/models_qa/qa.tsv \
  VIEWS_DOC=$(FLOW_ROOT)/doc/release_1_2/views.rst VIEWS_RUN=clean4 VIEWS_TARGET=cap-handoff \
  VIEWS_SOURCE="the routed block of release 1.1, which release 1.2 keeps unchanged"
CAP_HANDOFF = views views-check views-check-bad models-qa models-qa-bad views-doc
.PHONY: cap-handoff
cap-handoff:
	@mkdir -p $(FLOW_ROOT)/doc/release_1_2
	@passed=0; failed=0; \
	for step in $(CAP_HANDOFF); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(CAP_VIEWS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "hand-off of release 1.2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
