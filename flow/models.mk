# Model QA of the hand-off: a top level holding one block, timed with the block as its Liberty model and
# flat with its netlist and SPEF, included from the Makefile

MODELS_QA_CORNERS ?= ss ff
MODELS_QA_WORK ?= $(VIEWS_WORK)/models_qa
MODELS_QA_HARNESS = $(FLOW_ROOT)/tests/cases/harness_top.v
# Stem of the harness constraints (STEM_model.sdc, STEM_flat.sdc), whose clocks are those of the grade
MODELS_QA_SDC ?= $(FLOW_ROOT)/tests/cases/harness
# Beyond the reconvergence credit, which the comparison allows on its own, the model leaves out the
# transition at its inputs: its checks are taken at 0 ps, while BUFx4_ASAP7_75t_R gives 16 to 32 ps
# at a block input at SS, and the first cell inside moves by about a third of that. Its output tables
# also leave out the port's own wire, worth up to 2.5 ps.
MODELS_QA_TOLERANCE ?= 10
# The bad input: a copy of one corner's model without one AXI arc that the harness times
MODELS_QA_BAD_CORNER ?= ss
MODELS_QA_BAD_PIN ?= axi_wdata[0]
MODELS_QA_BAD_ARC ?= setup_rising

# One sta session: (model or flat, corner, model file, stem). With the early models the session
# reads the corner's early model for its min analysis.
harness_session = mkdir -p $(MODELS_QA_WORK) && \
  HARNESS_KIND=$(1) HARNESS_CORNER=$(call views_upper,$(2)) HARNESS_LIBERTY='$(views_libs_$(2))' \
  HARNESS_MODEL=$(3) $(if $(VIEWS_EARLY),HARNESS_EARLY=$(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(2)_early.lib) \
  HARNESS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v HARNESS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME).spef \
  HARNESS_VERILOG=$(MODELS_QA_HARNESS) HARNESS_SDC=$(MODELS_QA_SDC)_$(1).sdc \
  HARNESS_OUT=$(MODELS_QA_WORK)/$(4).tsv HARNESS_STITCH=$(MODELS_QA_WORK)/$(4)_ports.spef \
  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/scripts/harness_time.tcl \
  > $(MODELS_QA_WORK)/$(4).log 2>&1

# (corners, tables, output)
harness_compare = COMPARE_CORNERS='$(foreach corner,$(1),$(call views_upper,$(corner)))' COMPARE_TABLES='$(2)' \
  COMPARE_TOLERANCE=$(MODELS_QA_TOLERANCE) COMPARE_OUT=$(3) tclsh $(FLOW_ROOT)/scripts/harness_compare.tcl

.PHONY: models-qa models-qa-bad

models-qa: views-liberty
	@status=0; \
	$(foreach corner,$(MODELS_QA_CORNERS), \
	  rm -f $(MODELS_QA_WORK)/model_$(corner).tsv $(MODELS_QA_WORK)/flat_$(corner).tsv; \
	  $(call harness_session,model,$(corner),$(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(corner).lib,model_$(corner)) || status=1; \
	  $(call harness_session,flat,$(corner),,flat_$(corner)) || status=1; \
	  grep -h '^Error' $(MODELS_QA_WORK)/model_$(corner).log $(MODELS_QA_WORK)/flat_$(corner).log;) \
	$(call harness_compare,$(MODELS_QA_CORNERS),$(foreach corner,$(MODELS_QA_CORNERS), \
	  $(MODELS_QA_WORK)/model_$(corner).tsv $(MODELS_QA_WORK)/flat_$(corner).tsv),$(MODELS_QA_WORK)/qa.tsv) \
	  || status=1; \
	test $$status -eq 0

# The comparison must refuse the model without one arc, against the flat timing of models-qa.
models_qa_bad = $(MODELS_QA_WORK)/bad_$(MODELS_QA_BAD_CORNER).lib
models-qa-bad: views-liberty
	@mkdir -p $(MODELS_QA_WORK)
	@tclsh $(FLOW_ROOT)/scripts/models_liberty.tcl drop $(VIEWS_DIR)/$(VIEWS_FUNC_NAME)_$(MODELS_QA_BAD_CORNER).lib \
	  $(models_qa_bad) '$(MODELS_QA_BAD_PIN)' $(MODELS_QA_BAD_ARC)
	@$(call harness_session,model,$(MODELS_QA_BAD_CORNER),$(models_qa_bad),bad_$(MODELS_QA_BAD_CORNER))
	@if $(call harness_compare,$(MODELS_QA_BAD_CORNER),$(MODELS_QA_WORK)/bad_$(MODELS_QA_BAD_CORNER).tsv \
	  $(MODELS_QA_WORK)/flat_$(MODELS_QA_BAD_CORNER).tsv,$(MODELS_QA_WORK)/qa_bad.tsv) \
	  > $(MODELS_QA_WORK)/compare_bad.log 2>&1; then \
	  cat $(MODELS_QA_WORK)/compare_bad.log; echo "harness_compare passed a model without an arc"; exit 1; fi
	@grep '^FAIL' $(MODELS_QA_WORK)/compare_bad.log
	@grep -qF 'FAIL $(call views_upper,$(MODELS_QA_BAD_CORNER)) axi_in setup: $(MODELS_QA_BAD_PIN) has no constrained path in the model' \
	  $(MODELS_QA_WORK)/compare_bad.log
