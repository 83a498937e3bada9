# Hand-off views of the grade or release 1.4, and the grade's figures of the integration notes,
# included from the Makefile

# The views of release 1.2's hand-off, from the level's final database and sign-off. The grade's
# file and library names carry the grade (sardoal_dpd_1200_func_ss.lib, library
# sardoal_dpd_1200_func_ss), while the cell, the LEF macro, the netlist module and the GDS top cell
# stay sardoal_dpd.
GRADE_VIEWS_DIR ?= $(BUILD)/views_$(GRADE_LEVEL)
GRADE_VIEWS_WORK ?= $(GRADE_VIEWS_DIR)_work
GRADE_VIEWS_DOC ?= $(GRADE_DOC)/views.rst
GRADE_VIEWS_RUN ?= $(GRADE_FINAL_VARIANT)
# The source is quoted in single quotes on its way to the document, so it must hold none.
GRADE_VIEWS_SOURCE ?= the routed block of $(GRADE_LABEL)
GRADE_VIEWS = VIEWS_NAME=$(GRADE_NAME) VIEWS_FUNC_NAME=$(GRADE_FUNC_NAME) \
  VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_WORK=$(GRADE_VIEWS_WORK) VIEWS_RESULTS=$(GRADE_FINAL) \
  VIEWS_SIGNOFF=$(GRADE_SIGNOFF) VIEWS_CHAINS=$(GRADE_CHAINS) \
  VIEWS_ODB=$(GRADE_SIGNOFF)/layout/final.odb VIEWS_SESSION_SPEF=$(GRADE_SIGNOFF)/parasitics/TT.spef \
  VIEWS_CORNERS="ss tt ff" VIEWS_MODES="func shift capture" VIEWS_AXI=1 VIEWS_EARLY=1 VIEWS_MODEL_MODES=shift \
  MODELS_QA_CORNERS="ss tt ff" MODELS_QA_SDC=$(GRADE_HARNESS) \
  VIEWS_QA=$(GRADE_VIEWS_WORK)/models_qa/qa.tsv \
  VIEWS_DOC=$(GRADE_VIEWS_DOC) VIEWS_RUN=$(GRADE_VIEWS_RUN) VIEWS_TARGET=$(GRADE_PREFIX)-handoff \
  VIEWS_TITLE="$(GRADE_VIEWS_TITLE)" VIEWS_SOURCE="$(GRADE_VIEWS_SOURCE)"

# Every step runs with the level's SARDOAL_GRADE in its environment, because the constraints fall
# back to the 1.0625 GHz grade without it. The period check of the delivered func constraints and its bad
# input run among the steps.
GRADE_HANDOFF = views grade-views-period grade-period-bad views-check views-check-bad models-qa models-qa-bad views-doc

.PHONY: grade-handoff grade-views-period

grade-handoff:
	@mkdir -p $(dir $(GRADE_VIEWS_DOC))
	@passed=0; failed=0; \
	for step in $(GRADE_HANDOFF); do \
	  echo "=== $$step"; \
	  if SARDOAL_GRADE=$(GRADE_SPEED) $(MAKE) --no-print-directory $$step $(GRADE_VIEWS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "hand-off of $(GRADE_LABEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

grade-views-period:
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call grade_period_file,$(VIEWS_DIR)/$(VIEWS_NAME)_func_$(corner).sdc) || status=1;) \
	test $$status -eq 0

grade_period_file = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(1) --clock clk_root --period $(GRADE_ROOT_PS)

# Figures of the integration notes that rest on the grade's database: the worst setup and hold of
# every port class under the grade's constraints, one corner a session, and the synchronizer paths
# of the observation FIFO at SS, from sign-off's export and extraction behind the annotation check.
# The released column of the synchronizers is release 1.1's database at the 1.0625 GHz grade.
# grade_figures.py turns them, the sign-off power and the chain files into the tables.
GRADE_FIGURES_SIGNOFF ?= $(GRADE_SIGNOFF)
GRADE_FIGURES_CHAINS ?= $(GRADE_CHAINS)
GRADE_FIGURES_RELEASED ?= $(BUILD)/signoff/swap_irq
GRADE_FIGURES_RELEASED_CHAINS ?= $(SWAP_RESULTS)/scan_chains.txt
GRADE_FIGURES_RELEASED_NAME ?= release 1.1
# The bad input's database: the released level's own flow database, before its ECO
GRADE_FIGURES_BAD_ODB ?= $(SWAP_RESULTS)/6_final.odb
GRADE_FIGURES_REPORT_LIMITS ?= $(FLOW_ROOT)/signoff/sardoal_dpd_1200.limits.toml
GRADE_FIGURES_OUT ?= $(BUILD)/grade_1200_figures
GRADE_FIGURES_SOURCE ?= the grade's final database
GRADE_FIGURES_THREADS ?= 1
GRADE_FIGURES_TAU ?= 10 20 50
GRADE_FIGURES_APERTURE ?= 20

# One session: (grade, corner, sign-off folder, database, stem)
grade_figures_session = mkdir -p $(GRADE_FIGURES_OUT) && SARDOAL_GRADE=$(1) \
  FIGURES_CORNER=$(2) FIGURES_ODB=$(4) FIGURES_SPEF=$(3)/parasitics/$(2).spef \
  FIGURES_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc FIGURES_LIBERTY='$(call check_libs,$(2))' \
  FIGURES_OUT=$(GRADE_FIGURES_OUT)/$(5).tsv \
  openroad -exit -no_init -no_splash -threads $(GRADE_FIGURES_THREADS) $(FLOW_ROOT)/scripts/grade_figures.tcl \
  > $(GRADE_FIGURES_OUT)/$(5).log 2>&1
grade_figures_lines = grep -E '^(FAIL|Error|grade_figures)' $(GRADE_FIGURES_OUT)/$(1).log

grade_figures_table = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/grade_figures.py \
  --grade-file $(FLOW_ROOT)/flow/sdc/grade_1200.tcl --released-grade-file $(FLOW_ROOT)/flow/sdc/grade_1062.tcl \
  --results $(foreach corner,SS TT FF,$(GRADE_FIGURES_OUT)/grade_$(corner).tsv) \
  --released-result $(1) \
  --report $(GRADE_FIGURES_SIGNOFF)/report.json --instances $(GRADE_FIGURES_SIGNOFF)/power/instances.tsv \
  --report-limits $(GRADE_FIGURES_REPORT_LIMITS) --limits $(FLOW_ROOT)/signoff/sardoal_dpd_1200.limits.toml \
  --chains $(GRADE_FIGURES_CHAINS) --released-chains $(GRADE_FIGURES_RELEASED_CHAINS) \
  --released-name "$(GRADE_FIGURES_RELEASED_NAME)" \
  --tau $(GRADE_FIGURES_TAU) --aperture $(GRADE_FIGURES_APERTURE) --source "$(GRADE_FIGURES_SOURCE)"

.PHONY: grade-figures grade-figures-bad

grade-figures:
	@status=0; \
	$(foreach corner,SS TT FF,$(call grade_figures_session,1200,$(corner),$(GRADE_FIGURES_SIGNOFF),$(GRADE_FIGURES_SIGNOFF)/layout/final.odb,grade_$(corner)) \
	  || status=1; $(call grade_figures_lines,grade_$(corner));) \
	$(call grade_figures_session,1062,SS,$(GRADE_FIGURES_RELEASED),$(GRADE_FIGURES_RELEASED)/layout/final.odb,released_SS) \
	  || status=1; $(call grade_figures_lines,released_SS); \
	test $$status -eq 0
	$(call grade_figures_table,$(GRADE_FIGURES_OUT)/released_SS.tsv) --rst $(GRADE_FIGURES_OUT)/figures.rst \
	  --tsv $(GRADE_FIGURES_OUT)/figures.tsv
	@$(MAKE) --no-print-directory grade-figures-bad

# The sessions must refuse an extraction that leaves nets of the database without wires: the released
# level's flow database (release 1.1's by default), whose escaped clock names and input buffers
# sign-off's extraction of the ECO's database does not match. The tables must refuse a session
# result without the synchronizer of the write pointer.
grade-figures-bad:
	@mkdir -p $(GRADE_FIGURES_OUT)
	@if $(call grade_figures_session,1062,FF,$(GRADE_FIGURES_RELEASED),$(GRADE_FIGURES_BAD_ODB),bad_FF); then \
	  echo "grade_figures passed a database that the extraction does not annotate"; exit 1; fi
	@grep -E '^FAIL FF parasitics: (driver|load pin) .* has no extracted wire' \
	  $(GRADE_FIGURES_OUT)/bad_FF.log | head -3 | grep .
	@grep -v 'u_wr_pointer_sync' $(GRADE_FIGURES_OUT)/released_SS.tsv > $(GRADE_FIGURES_OUT)/bad_released_SS.tsv
	@if $(call grade_figures_table,$(GRADE_FIGURES_OUT)/bad_released_SS.tsv) > $(GRADE_FIGURES_OUT)/bad_table.log 2>&1; then \
	  echo "grade_figures.py passed a result without the write pointer's synchronizer"; exit 1; fi
	@grep -E '^FAIL .*u_wr_pointer_sync' $(GRADE_FIGURES_OUT)/bad_table.log
