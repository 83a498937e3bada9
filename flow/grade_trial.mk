# Trial of the 1.2 GHz grade: release 1.1's patched RTL through synthesis and placement, included
# from the Makefile after flow/swap_irq.mk

# The trial has a work folder and a variant of its own, so build/flow is never touched. Every
# setting but the grade and the ABC period is that of flow/config.mk.

GRADE_TRIAL_WORK ?= $(BUILD)/grade_trial
GRADE_TRIAL_VARIANT ?= grade_1200_trial
GRADE_TRIAL_GRADE = 1200
GRADE_TRIAL_ABC_PERIOD = 833
GRADE_TRIAL_RESULTS = $(GRADE_TRIAL_WORK)/results/asap7/sardoal_dpd/$(GRADE_TRIAL_VARIANT)

GRADE_TRIAL_MAKE = SARDOAL_GRADE=$(GRADE_TRIAL_GRADE) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(GRADE_TRIAL_WORK) \
  FLOW_VARIANT=$(GRADE_TRIAL_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ABC_CLOCK_PERIOD_IN_PS=$(GRADE_TRIAL_ABC_PERIOD) \
  VERILOG_FILES="`ls $(SWAP_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '`"

# Targets of flow/flow.mk and flow/grade_study.mk on the trial's database
GRADE_TRIAL_FILES = FLOW_WORK=$(GRADE_TRIAL_WORK) FLOW_VARIANT=$(GRADE_TRIAL_VARIANT)
GRADE_TRIAL_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: grade-trial-synth grade-trial-place grade-trial-check grade-trial-image grade-trial-timing \
  grade-trial-repair grade-trial-repair-timing

grade-trial-synth: swap-src
	$(GRADE_TRIAL_MAKE) synth

# Floorplan, then placement through detailed placement (3_place.odb)
grade-trial-place: grade-trial-synth
	$(GRADE_TRIAL_MAKE) floorplan
	$(GRADE_TRIAL_MAKE) place

grade-trial-check:
	$(GRADE_TRIAL_SUBMAKE) place-check $(GRADE_TRIAL_FILES)

grade-trial-image:
	$(GRADE_TRIAL_SUBMAKE) place-image $(GRADE_TRIAL_FILES)

# Func at SS by class, ideal clocks and parasitics estimated from placement
grade-trial-timing:
	$(GRADE_TRIAL_SUBMAKE) grade-study-sta-place GRADE_STUDY_GRADE=$(GRADE_TRIAL_GRADE) \
	  GRADE_STUDY_PLACE_ODB=$(GRADE_TRIAL_RESULTS)/3_place.odb GRADE_STUDY_OUT=$(GRADE_TRIAL_WORK)/sta

# The planned repair stage after placement: setup repair with a 140 ps margin and VT swap, then VT
# recovery, written beside the placed database as 3_place_repair.odb
GRADE_TRIAL_REPAIR_MARGIN = 140
# ORFS's run target pipes its log through tee, so the stage is judged by the database that it writes.
grade-trial-repair:
	rm -f $(GRADE_TRIAL_RESULTS)/3_place_repair.odb
	GRADE_REPAIR_MARGIN=$(GRADE_TRIAL_REPAIR_MARGIN) GRADE_REPAIR_OUTPUT=3_place_repair.odb \
	  $(GRADE_TRIAL_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/grade_place_repair.tcl RUN_LOG_NAME_STEM=grade_place_repair
	test -s $(GRADE_TRIAL_RESULTS)/3_place_repair.odb

grade-trial-repair-timing:
	$(GRADE_TRIAL_SUBMAKE) grade-study-sta-place GRADE_STUDY_GRADE=$(GRADE_TRIAL_GRADE) \
	  GRADE_STUDY_PLACE_ODB=$(GRADE_TRIAL_RESULTS)/3_place_repair.odb GRADE_STUDY_OUT=$(GRADE_TRIAL_WORK)/sta_repair
