# Hand-off views of the routed block and their stand-alone check, included from the Makefile

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
# The views are written from the database that sign-off judged, after the hold ECO (make eco).
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_SIGNOFF ?= $(BUILD)/signoff/eco
VIEWS_THREADS ?= 2
# Database and extraction that the view and SDC sessions time. By default the flow's own files; the
# 1.2 GHz grade gives sign-off's export and extraction, since the flow's extraction of its ECO
# database leaves the pass-through trees unannotated there (flow/grade_handoff.mk).
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SESSION_SPEF ?= $(VIEWS_RESULTS)/6_final.spef
# Scan chain order, register by register, as the flow stitched it (the hold ECO keeps it)
VIEWS_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

# Stem of every file and Liberty library name. The cell and macro stay sardoal_dpd in every view,
# since the SoC instantiates the block by that name. The func models of releases 1.0 to 1.2 leave
# the mode out of their names (sardoal_dpd_ss.lib), which VIEWS_FUNC_NAME keeps.
VIEWS_NAME ?= sardoal_dpd
VIEWS_FUNC_NAME ?= $(VIEWS_NAME)

# Corners and modes of the views: the kit's Liberty of each corner with the macros' typical views.
# Releases 1.0 and 1.1 deliver SS and FF, func and shift; release 1.2 adds TT and capture.
VIEWS_CORNERS ?= ss ff
VIEWS_MODES ?= func shift
views_upper = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# The kit's clock gates carry a condition on their clock arc, and with it OpenSTA passes no clock
# through the divider gates in shift mode, so the registers behind them go untimed. Every session
# here reads copies of the sequential Liberty without that condition, as sign-off does.
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty
VIEWS_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
views_lib = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(VIEWS_LIBERTY)/$(notdir $(file)),$(file)))
views_kit_ss = $(CHECK_LIBS_slow)
views_kit_tt = $(call check_libs,TT)
views_kit_ff = $(CHECK_LIBS_fast)
views_libs_ss = $(call views_lib,$(views_kit_ss))
views_libs_tt = $(call views_lib,$(views_kit_tt))
views_libs_ff = $(call views_lib,$(views_kit_ff))
# The model checks may run at corners that the views leave out.
VIEWS_LIBERTY_CORNERS = $(VIEWS_CORNERS) $(filter-out $(VIEWS_CORNERS),$(MODELS_QA_CORNERS))

# One openroad session for each view: (settings, log stem)
view_session = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && \
  VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_SESSION_SPEF) $(1) \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(FLOW_ROOT)/scripts/write_views.tcl \
  > $(VIEWS_WORK)/views_$(2).log 2>&1

# One openroad session for each mode and corner: (mode, corner)
sdc_session = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && \
  SDC_MODE=$(1) SDC_CORNER=$(call views_upper,$(2)) SDC_SOURCE=$(FLOW_ROOT)/flow/sdc/$(1).sdc \
  SDC_LIBERTY='$(views_libs_$(2))' SDC_ODB=$(VIEWS_ODB) SDC_SPEF=$(VIEWS_SESSION_SPEF) \
  SDC_RAW=$(VIEWS_WORK)/$(1)_$(2)_raw.sdc SDC_OUT=$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2).sdc \
  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(FLOW_ROOT)/scripts/write_sdc.tcl \
  > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 && echo "views: $(VIEWS_NAME)_$(1)_$(2).sdc"

.PHONY: views gds views-liberty views-check views-check-bad views-doc

views-liberty:
	@mkdir -p $(VIEWS_LIBERTY)
	@for file in $(foreach file,$(foreach corner,$(VIEWS_LIBERTY_CORNERS),$(views_kit_$(corner))),$(if $(findstring _SEQ_,$(file)),$(file))); do \
	  test `grep -c '$(VIEWS_GATE_CONDITION)' $$file` -gt 0 || { echo "views: no clock-gate condition in $$file"; exit 1; }; \
	  grep -v '$(VIEWS_GATE_CONDITION)' $$file > $(VIEWS_LIBERTY)/`basename $$file` || exit 1; \
	done

gds: finish
	$(FLOW_MAKE) gds

# Liberty models beyond the func model of releases 1.0 and 1.1. VIEWS_AXI=1 gives the func models
# arcs for the AXI4-Lite port and irq, related to clk_root, VIEWS_EARLY=1 adds
# a model with the early clock-to-output for the timer's min analysis, and VIEWS_MODEL_MODES adds a
# model of each mode named there (shift, capture).
VIEWS_AXI ?=
VIEWS_EARLY ?=
VIEWS_MODEL_MODES ?=
VIEWS_AXI_PORTS = axi_* irq
# The low bits of the response fields are tied low, since the port answers only OKAY or SLVERR.
VIEWS_AXI_CONSTANT = axi_bresp[0] axi_rresp[0]
VIEWS_AXI_NOTE = AXI4-Lite and irq arcs are related to clk_root but stand for clk_div2, which rises on every second \
  clk_root rising edge, together with axi_aclk. Time them on a generated clock at axi_aclk (edges 1 2 5 of clk_root) \
  with a multicycle of 2 for setup and 1 for hold (Sardoal-DPD integration notes, section Liberty models).
VIEWS_FORWARD_NOTE = axi_aclk carries the MODE clock through the open divider gate as a combinational arc.

# Func model of one corner: (corner)
views_early = $(if $(VIEWS_EARLY),VIEW_EARLY_OUT=$(VIEWS_WORK)/func_$(1)_early.tsv)
views_func_model = $(if $(VIEWS_AXI), \
  $(call view_session,VIEW_KIND=lib VIEW_CORNER=$(1) VIEW_LIBRARY=$(VIEWS_FUNC_NAME)_$(1) \
    VIEW_LIBERTY='$(views_libs_$(1))' $(call views_early,$(1)) \
    VIEW_SDC=$(VIEWS_DIR)/$(VIEWS_NAME)_func_$(1).sdc VIEW_OUT=$(VIEWS_WORK)/func_$(1)_base.lib \
    VIEW_FORWARD_CLOCKS='clk_div2 axi_aclk' VIEW_FORWARD_PORTS='$(VIEWS_AXI_PORTS)' VIEW_FORWARD_CHECK=clk_div2 \
    VIEW_FORWARD_OUT=$(VIEWS_WORK)/func_$(1)_forward.lib,$(1)) && \
  tclsh $(FLOW_ROOT)/scripts/models_liberty.tcl merge $(VIEWS_WORK)/func_$(1)_base.lib \
    $(VIEWS_WORK)/func_$(1)_forward.lib $(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(1).lib axi_aclk '$(VIEWS_AXI_PORTS)' \
    '$(VIEWS_AXI_CONSTANT)' '$(VIEWS_AXI_NOTE)', \
  $(call view_session,VIEW_KIND=lib VIEW_CORNER=$(1) VIEW_LIBRARY=$(VIEWS_FUNC_NAME)_$(1) \
    VIEW_LIBERTY='$(views_libs_$(1))' $(call views_early,$(1)) \
    VIEW_SDC=$(VIEWS_DIR)/$(VIEWS_NAME)_func_$(1).sdc VIEW_OUT=$(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(1).lib,$(1))) \
  $(if $(VIEWS_EARLY),&& tclsh $(FLOW_ROOT)/scripts/models_liberty.tcl early $(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(1).lib \
    $(VIEWS_WORK)/func_$(1)_early.tsv $(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(1)_early.lib)

# Model of a test mode at one corner: (mode, corner). Its SDC drives every input through a buffer,
# which the model leaves to the integrator, and axi_aclk is a generated clock on the output port,
# which the model writer can't relate to the mode's clock, so both are taken out first.
views_mode_model = $(call view_session,VIEW_KIND=lib VIEW_CORNER=$(2) VIEW_LIBRARY=$(VIEWS_NAME)_$(1)_$(2) \
    VIEW_LIBERTY='$(views_libs_$(2))' VIEW_SDC=$(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2).sdc \
    VIEW_SDC_DRIVERLESS=$(VIEWS_WORK)/$(1)_$(2)_driverless.sdc VIEW_FORWARD_CLOCKS=axi_aclk \
    VIEW_FORWARD_OUT=$(VIEWS_WORK)/$(1)_$(2)_forward.lib,$(1)_$(2)) && \
  tclsh $(FLOW_ROOT)/scripts/models_liberty.tcl merge $(VIEWS_WORK)/$(1)_$(2)_forward.lib \
    $(VIEWS_WORK)/$(1)_$(2)_forward.lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(1)_$(2).lib axi_aclk 'scan_in* scan_out*' '' \
    '$(subst MODE,$(1),$(VIEWS_FORWARD_NOTE))'

# GDS, LEF, the Liberty models of each corner (each in a session of its own), netlist, SPEF and the
# stand-alone SDC of every mode at every corner. The func models read the delivered func constraints.
views: views-liberty
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call sdc_session,$(mode),$(corner)) && )) true
	$(call view_session,VIEW_KIND=lef VIEW_OUT=$(VIEWS_DIR)/$(VIEWS_NAME).lef,lef)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_func_model,$(corner)) && ) true
	$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_mode_model,$(mode),$(corner)) && )) true
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEWS_NAME).v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/$(VIEWS_NAME).spef
	cp $(VIEWS_CHAINS) $(VIEWS_DIR)/$(VIEWS_NAME)_scan_chains.txt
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
  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_LIBERTY='$(views_libs_$(2))' VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v \
  VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME).spef VIEWS_RAW=$(VIEWS_WORK)/$(1)_$(2)_raw.sdc VIEWS_STEM=$(VIEWS_WORK)/$(5) \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/scripts/check_views.tcl \
  > $(VIEWS_WORK)/$(5).log 2>&1
check_lines = grep -E '^(PASS|FAIL|Error)' $(VIEWS_WORK)/$(1).log

views-check: views-liberty
	@status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  $(call check_session,$(mode),$(corner),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode)_$(corner).sdc,$(VIEWS_REPORT),check_$(mode)_$(corner)) \
	  || status=1; $(call check_lines,check_$(mode)_$(corner));)) \
	test $$status -eq 0

# The check must refuse an SDC that still sources the sign-off helper, and a sign-off report whose
# setup figure is 5 ps away and whose hold figure is missing.
views-check-bad: views-liberty
	@if $(call check_session,func,ss,$(FLOW_ROOT)/tests/cases/views_sourced.sdc,$(VIEWS_REPORT),check_sourced); then \
	  echo "check_views passed an SDC that sources the helper"; exit 1; fi
	@$(call check_lines,check_sourced) | grep '^FAIL func SS constraints: the SDC reads another file'
	@$(FLOW_PYTHON) $(FLOW_ROOT)/tests/cases/views_bad_report.py $(VIEWS_REPORT) $(VIEWS_WORK)/views_report_bad.json
	@if $(call check_session,func,ss,$(VIEWS_DIR)/$(VIEWS_NAME)_func_ss.sdc,$(VIEWS_WORK)/views_report_bad.json,check_report); then \
	  echo "check_views passed a report with a wrong and a missing figure"; exit 1; fi
	@$(call check_lines,check_report) | grep -E '^FAIL func SS (setup: .*difference -5.000 ps|sign-off figure hold_slack_func_SS_ns: missing)'
	@test `$(call check_lines,check_report) | grep -cE '^FAIL func SS (setup: .*difference -5.000 ps|sign-off figure hold_slack_func_SS_ns: missing)'` -eq 2

# Arcs of the Liberty models against the timer, and doc/views.rst from them and from the figures
# of views-check. VIEWS_RUN names the run whose database the views come from.
VIEWS_RUN ?= clean4
VIEWS_DOC ?= $(FLOW_ROOT)/doc/views.rst
# The model QA table of make models-qa, when the document carries it
VIEWS_QA ?=
# Title of the document, when it is not that of the releases
VIEWS_TITLE ?=
arcs_session = mkdir -p $(VIEWS_WORK) && \
  ARCS_CORNER=$(call views_upper,$(1)) ARCS_LIBERTY='$(views_libs_$(1))' ARCS_MODEL=$(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(1).lib \
  ARCS_SDC=$(VIEWS_DIR)/$(VIEWS_NAME)_func_$(1).sdc ARCS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v \
  ARCS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME).spef ARCS_OUT=$(VIEWS_WORK)/arcs_$(1).tsv ARCS_AXI=$(VIEWS_AXI) \
  ARCS_CHAINS=$(VIEWS_DIR)/$(VIEWS_NAME)_scan_chains.txt \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/scripts/compare_arcs.tcl \
  > $(VIEWS_WORK)/arcs_$(1).log 2>&1

views-doc: views-liberty
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call arcs_session,$(corner)) || status=1; \
	  grep -E '^(INFO|FAIL|Error)' $(VIEWS_WORK)/arcs_$(corner).log;) \
	test $$status -eq 0
	ARCS_DOC=$(VIEWS_DOC) ARCS_RUN=$(VIEWS_RUN) ARCS_NAME=$(VIEWS_NAME) ARCS_FUNC_NAME=$(VIEWS_FUNC_NAME) ARCS_TOLERANCE=$(VIEWS_TOLERANCE) ARCS_CORNERS='$(VIEWS_CORNERS)' \
	  ARCS_MODES='$(VIEWS_MODES)' ARCS_MODEL_MODES='$(VIEWS_MODEL_MODES)' ARCS_AXI=$(VIEWS_AXI) ARCS_QA=$(VIEWS_QA) \
	  $(if $(VIEWS_TARGET),ARCS_TARGET=$(VIEWS_TARGET)) $(if $(VIEWS_SOURCE),ARCS_SOURCE='$(VIEWS_SOURCE)') \
	  $(if $(VIEWS_TITLE),ARCS_TITLE='$(VIEWS_TITLE)') \
	  ARCS_TABLES='$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arcs_$(corner).tsv)' \
	  ARCS_CHECKS='$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(mode)_$(corner).tsv))' \
	  tclsh $(FLOW_ROOT)/scripts/compare_arcs.tcl
