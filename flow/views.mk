# Hand-off views of the routed block and their stand-alone check, included from the Makefile

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
# The views are written from the database that sign-off judged, after the hold ECO (make eco).
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_SIGNOFF ?= $(BUILD)/signoff/eco
VIEWS_THREADS ?= 2
# Scan chain order, register by register, as the flow stitched it (the hold ECO keeps it)
VIEWS_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

# Corners of the views: the kit's SS and FF Liberty with the macros' typical views
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift
views_upper = $(if $(filter ss,$(1)),SS,FF)

# The kit's clock gates carry a condition on their clock arc, and with it OpenSTA passes no clock
# through the divider gates in shift mode, so the registers behind them go untimed. Every session
# here reads copies of the sequential Liberty without that condition, as sign-off does.
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty
VIEWS_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
views_lib = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(VIEWS_LIBERTY)/$(notdir $(file)),$(file)))
views_libs_ss = $(call views_lib,$(CHECK_LIBS_slow))
views_libs_ff = $(call views_lib,$(CHECK_LIBS_fast))

# One openroad session for each view: (settings, log stem)
view_session = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK); \
  VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_RESULTS)/6_final.spef $(1) \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(FLOW_ROOT)/scripts/write_views.tcl \
  > $(VIEWS_WORK)/views_$(2).log 2>&1

# One openroad session for each mode and corner: (mode, corner)
sdc_session = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && \
  SDC_MODE=$(1) SDC_CORNER=$(call views_upper,$(2)) SDC_SOURCE=$(FLOW_ROOT)/flow/sdc/$(1).sdc \
  SDC_LIBERTY='$(views_libs_$(2))' SDC_ODB=$(VIEWS_RESULTS)/6_final.odb SDC_SPEF=$(VIEWS_RESULTS)/6_final.spef \
  SDC_RAW=$(VIEWS_WORK)/$(1)_$(2)_raw.sdc SDC_OUT=$(VIEWS_DIR)/sardoal_dpd_$(1)_$(2).sdc \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(FLOW_ROOT)/scripts/write_sdc.tcl \
  > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 && echo "views: sardoal_dpd_$(1)_$(2).sdc"

.PHONY: views gds views-liberty views-check views-check-bad views-doc

views-liberty:
	@mkdir -p $(VIEWS_LIBERTY)
	@for file in $(foreach file,$(CHECK_LIBS_slow) $(CHECK_LIBS_fast),$(if $(findstring _SEQ_,$(file)),$(file))); do \
	  test `grep -c '$(VIEWS_GATE_CONDITION)' $$file` -gt 0 || { echo "views: no clock-gate condition in $$file"; exit 1; }; \
	  grep -v '$(VIEWS_GATE_CONDITION)' $$file > $(VIEWS_LIBERTY)/`basename $$file` || exit 1; \
	done

gds: finish
	$(FLOW_MAKE) gds

# GDS, LEF, Liberty at SS and FF (each in a session of its own), netlist, SPEF and the stand-alone
# SDC of both modes at both corners. The Liberty models read the delivered func constraints.
views: views-liberty
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call sdc_session,$(mode),$(corner)) && )) true
	$(call view_session,VIEW_KIND=lef VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd.lef,lef)
	$(call view_session,VIEW_KIND=lib VIEW_CORNER=ss VIEW_LIBERTY='$(views_libs_ss)' \
	  VIEW_SDC=$(VIEWS_DIR)/sardoal_dpd_func_ss.sdc VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd_ss.lib,ss)
	$(call view_session,VIEW_KIND=lib VIEW_CORNER=ff VIEW_LIBERTY='$(views_libs_ff)' \
	  VIEW_SDC=$(VIEWS_DIR)/sardoal_dpd_func_ff.sdc VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd_ff.lib,ff)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/sardoal_dpd.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/sardoal_dpd.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/sardoal_dpd.spef
	cp $(VIEWS_CHAINS) $(VIEWS_DIR)/sardoal_dpd_scan_chains.txt
	ls -l $(VIEWS_DIR)

# Stand-alone check: each delivered SDC in a fresh sta session with the delivered netlist and SPEF
# and the Liberty of the corner, against sign-off's worst setup and hold slack of the same mode and
# corner. The delivered SPEF holds sign-off's extraction (the kit has one set of rules, and the
# files differ only in the hierarchy divider), the Liberty is sign-off's and the SDC names the
# reference registers that sign-off picks. What is left is write_sdc's rounding to 1 fs, so 1 ps
# (0.1% of the clk_root period) covers it.
VIEWS_TOLERANCE ?= 1
VIEWS_REPORT ?= $(VIEWS_SIGNOFF)/report.json

# (mode, corner, SDC, sign-off report, log stem)
check_session = mkdir -p $(VIEWS_WORK) && \
  VIEWS_MODE=$(1) VIEWS_CORNER=$(call views_upper,$(2)) VIEWS_SDC=$(3) VIEWS_REPORT=$(4) \
  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_LIBERTY='$(views_libs_$(2))' VIEWS_NETLIST=$(VIEWS_DIR)/sardoal_dpd.v \
  VIEWS_SPEF=$(VIEWS_DIR)/sardoal_dpd.spef VIEWS_RAW=$(VIEWS_WORK)/$(1)_$(2)_raw.sdc VIEWS_STEM=$(VIEWS_WORK)/$(5) \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/scripts/check_views.tcl \
  > $(VIEWS_WORK)/$(5).log 2>&1
check_lines = grep -E '^(PASS|FAIL|Error)' $(VIEWS_WORK)/$(1).log

views-check: views-liberty
	@status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  $(call check_session,$(mode),$(corner),$(VIEWS_DIR)/sardoal_dpd_$(mode)_$(corner).sdc,$(VIEWS_REPORT),check_$(mode)_$(corner)) \
	  || status=1; $(call check_lines,check_$(mode)_$(corner));)) \
	test $$status -eq 0

# The check must refuse an SDC that still sources the sign-off helper, and a sign-off report whose
# setup figure is 5 ps away and whose hold figure is missing.
views-check-bad: views-liberty
	@if $(call check_session,func,ss,$(FLOW_ROOT)/tests/cases/views_sourced.sdc,$(VIEWS_REPORT),check_sourced); then \
	  echo "check_views passed an SDC that sources the helper"; exit 1; fi
	@$(call check_lines,check_sourced) | grep '^FAIL func SS constraints: the SDC reads another file'
	@$(FLOW_PYTHON) $(FLOW_ROOT)/tests/cases/views_bad_report.py $(VIEWS_REPORT) $(VIEWS_WORK)/views_report_bad.json
	@if $(call check_session,func,ss,$(VIEWS_DIR)/sardoal_dpd_func_ss.sdc,$(VIEWS_WORK)/views_report_bad.json,check_report); then \
	  echo "check_views passed a report with a wrong and a missing figure"; exit 1; fi
	@$(call check_lines,check_report) | grep -E '^FAIL func SS (setup: .*difference -5.000 ps|sign-off figure hold_slack_func_SS_ns: missing)'
	@test `$(call check_lines,check_report) | grep -cE '^FAIL func SS (setup: .*difference -5.000 ps|sign-off figure hold_slack_func_SS_ns: missing)'` -eq 2

# Arcs of the Liberty models against the timer, and doc/views.rst from them and from the figures
# of views-check. VIEWS_RUN names the run whose database the views come from.
VIEWS_RUN ?= clean2
VIEWS_DOC ?= $(FLOW_ROOT)/doc/views.rst
arcs_session = mkdir -p $(VIEWS_WORK) && \
  ARCS_CORNER=$(call views_upper,$(1)) ARCS_LIBERTY='$(views_libs_$(1))' ARCS_MODEL=$(VIEWS_DIR)/sardoal_dpd_$(1).lib \
  ARCS_SDC=$(VIEWS_DIR)/sardoal_dpd_func_$(1).sdc ARCS_NETLIST=$(VIEWS_DIR)/sardoal_dpd.v \
  ARCS_SPEF=$(VIEWS_DIR)/sardoal_dpd.spef ARCS_OUT=$(VIEWS_WORK)/arcs_$(1).tsv \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/scripts/compare_arcs.tcl \
  > $(VIEWS_WORK)/arcs_$(1).log 2>&1

views-doc: views-liberty
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call arcs_session,$(corner)) || status=1; \
	  grep -E '^(INFO|FAIL|Error)' $(VIEWS_WORK)/arcs_$(corner).log;) \
	test $$status -eq 0
	ARCS_DOC=$(VIEWS_DOC) ARCS_RUN=$(VIEWS_RUN) ARCS_TOLERANCE=$(VIEWS_TOLERANCE) \
	  $(if $(VIEWS_TARGET),ARCS_TARGET=$(VIEWS_TARGET)) $(if $(VIEWS_SOURCE),ARCS_SOURCE='$(VIEWS_SOURCE)') \
	  ARCS_TABLES='$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arcs_$(corner).tsv)' \
	  ARCS_CHECKS='$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(mode)_$(corner).tsv))' \
	  tclsh $(FLOW_ROOT)/scripts/compare_arcs.tcl
