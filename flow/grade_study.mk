# Timing study of release 1.1's routed block at another speed grade, included from the Makefile

# Sign-off's export of release 1.1 and its extraction, timed with the constraints of the grade that
# GRADE_STUDY_GRADE names (SARDOAL_GRADE). An empty GRADE_STUDY_GRADE times the 1.0625 GHz grade.
GRADE_STUDY_GRADE ?= 1200
GRADE_STUDY_SIGNOFF ?= $(BUILD)/signoff/swap_irq
GRADE_STUDY_ODB ?= $(GRADE_STUDY_SIGNOFF)/layout/final.odb
GRADE_STUDY_SPEF_DIR ?= $(GRADE_STUDY_SIGNOFF)/parasitics
GRADE_STUDY_OUT ?= $(BUILD)/grade_study/sta
GRADE_STUDY_MODES ?= func shift capture
GRADE_STUDY_CORNERS ?= SS TT FF
GRADE_STUDY_JOBS ?= 2
GRADE_STUDY_THREADS ?= 1

# Shift and capture read the sequential Liberty without the clock-gate condition, as sign-off does,
# because with scan_mode at 1 the condition stops clk_scan at the clock gates.
grade_study_libs = $(if $(filter shift capture,$(1)),$(call cap_libs,$(2)),$(call check_libs,$(2)))
grade_study_grade = $(if $(1),SARDOAL_GRADE=$(1),env -u SARDOAL_GRADE)

# One session: (mode, corner, result folder, grade, database, parasitics folder or empty, Liberty,
# constraints if not the mode's own)
grade_study_session = mkdir -p $(3) && $(call grade_study_grade,$(strip $(4))) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  GRADE_PATHS_MODE=$(1) GRADE_PATHS_CORNER=$(2) GRADE_PATHS_ODB=$(strip $(5)) \
  GRADE_PATHS_SPEF=$(if $(strip $(6)),$(strip $(6))/$(2).spef) GRADE_PATHS_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl \
  GRADE_PATHS_SDC=$(or $(strip $(8)),$(FLOW_ROOT)/flow/sdc/$(1).sdc) GRADE_PATHS_LIBERTY='$(strip $(7))' \
  GRADE_PATHS_OUT=$(3) \
  openroad -exit -no_init -no_splash -threads $(GRADE_STUDY_THREADS) $(FLOW_ROOT)/scripts/grade_paths.tcl \
  > $(3)/$(1)_$(2).log 2>&1
grade_study_lines = grep -E '^(FAIL|Error|grade_paths)' $(1)/$(2).log

GRADE_STUDY_SESSIONS = $(foreach mode,$(GRADE_STUDY_MODES),$(foreach corner,$(GRADE_STUDY_CORNERS),$(mode)_$(corner)))

.PHONY: grade-study-sta grade-study-sta-bad grade-study-sta-released grade-study-sta-released-bad grade-study-sta-place \
  grade-study-unclassified-bad grade-study-ideal-bad grade-study-summary-bad

# Every mode at SS, TT and FF, two sessions at a time, then the summary, which refuses a missing
# session or class and any line that it can't read. The sessions run in a make of their own, so
# that its job count holds whatever -j the caller gave.
grade-study-sta: cap-liberty
	@mkdir -p $(GRADE_STUDY_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(GRADE_STUDY_JOBS) \
	  $(addprefix grade-study-session-,$(GRADE_STUDY_SESSIONS)) || status=1; \
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/grade_paths.py summary --out $(GRADE_STUDY_OUT) --modes $(GRADE_STUDY_MODES) \
	  --corners $(GRADE_STUDY_CORNERS) --grade $(or $(GRADE_STUDY_GRADE),1062) \
	  --rst $(GRADE_STUDY_OUT)/summary.rst --tsv $(GRADE_STUDY_OUT)/summary.tsv || status=1; \
	test $$status -eq 0

# One session of the study, named mode_corner
grade_study_mode = $(word 1,$(subst _, ,$(1)))
grade_study_corner = $(word 2,$(subst _, ,$(1)))
grade-study-session-%:
	@$(call grade_study_session,$(call grade_study_mode,$*),$(call grade_study_corner,$*),$(GRADE_STUDY_OUT), \
	  $(GRADE_STUDY_GRADE),$(GRADE_STUDY_ODB),$(GRADE_STUDY_SPEF_DIR), \
	  $(call grade_study_libs,$(call grade_study_mode,$*),$(call grade_study_corner,$*))); \
	  status=$$?; $(call grade_study_lines,$(GRADE_STUDY_OUT),$*); test $$status -eq 0

# The study must refuse an extraction that leaves nets of the database without wires: the flow's
# own database of release 1.1, whose escaped names sign-off's extraction does not match. It must
# also refuse shift with the kit's own sequential Liberty, which leaves the gated registers unclocked.
grade-study-sta-bad: cap-liberty
	@if $(call grade_study_session,func,FF,$(GRADE_STUDY_OUT)_bad,$(GRADE_STUDY_GRADE),$(SWAP_RESULTS)/6_final.odb,$(GRADE_STUDY_SPEF_DIR),$(call check_libs,FF)); then \
	  echo "grade_paths passed a database that the extraction does not annotate"; exit 1; fi
	@$(call grade_study_lines,$(GRADE_STUDY_OUT)_bad,func_FF)
	@grep -E '^FAIL func_FF parasitics: driver clkbuf_.*u_passthrough.*_clk/Y has no extracted wire' \
	  $(GRADE_STUDY_OUT)_bad/func_FF.log | head -3 | grep .
	@test ! -e $(GRADE_STUDY_OUT)_bad/func_FF.tsv
	@if $(call grade_study_session,shift,FF,$(GRADE_STUDY_OUT)_bad,$(GRADE_STUDY_GRADE),$(GRADE_STUDY_ODB),$(GRADE_STUDY_SPEF_DIR),$(call check_libs,FF)); then \
	  echo "grade_paths passed shift with registers that no clock reaches"; exit 1; fi
	@$(call grade_study_lines,$(GRADE_STUDY_OUT)_bad,shift_FF)
	@grep -E '^FAIL shift_FF clocks: [0-9]+ register clock pins have no clock arrival' $(GRADE_STUDY_OUT)_bad/shift_FF.log

# Func at SS with the 1.0625 GHz constraints must read the worst setup and hold slack of release
# 1.1's sign-off within 0.1 ps, which shows that the sessions time what sign-off timed.
GRADE_STUDY_REPORT ?= $(GRADE_STUDY_SIGNOFF)/report.json
grade_study_compare = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/grade_paths.py compare --result $(1)/func_SS.tsv \
  --corner SS --grade $(2) --report $(GRADE_STUDY_REPORT) --tolerance 0.1
grade-study-sta-released:
	@$(call grade_study_session,func,SS,$(GRADE_STUDY_OUT)_released,,$(GRADE_STUDY_ODB),$(GRADE_STUDY_SPEF_DIR),$(call check_libs,SS)); \
	  status=$$?; $(call grade_study_lines,$(GRADE_STUDY_OUT)_released,func_SS); test $$status -eq 0
	@$(call grade_study_compare,$(GRADE_STUDY_OUT)_released,1062)

# The comparison must refuse the study's own grade, whose periods are shorter.
grade-study-sta-released-bad:
	@test -e $(GRADE_STUDY_OUT)/func_SS.tsv || { echo "grade-study-sta-released-bad: no func_SS.tsv in $(GRADE_STUDY_OUT)"; exit 1; }
	@if $(call grade_study_compare,$(GRADE_STUDY_OUT),$(or $(GRADE_STUDY_GRADE),1062)); then \
	  echo "grade_paths.py accepted slacks of another grade as sign-off's"; exit 1; fi

# Func at SS on a placed database, with parasitics estimated from placement and ideal clocks
GRADE_STUDY_PLACE_ODB ?= $(FLOW_RESULTS)/3_place.odb
grade-study-sta-place:
	@$(call grade_study_session,func,SS,$(GRADE_STUDY_OUT)_place,$(GRADE_STUDY_GRADE),$(GRADE_STUDY_PLACE_ODB),,$(call check_libs,SS)); \
	  status=$$?; grep -E '^(INFO func_SS (parasitics|setup:|hold:)|FAIL|Error|grade_paths)' $(GRADE_STUDY_OUT)_place/func_SS.log; \
	  test $$status -eq 0

# The session must fail when an endpoint's worst path is in no class. The bad constraints time scan_en
# as a data input, which no class names, on the placed database because the classes do not depend
# on the parasitics.
GRADE_STUDY_UNCLASSIFIED_SDC ?= $(FLOW_ROOT)/tests/cases/func_scan_en_timed.sdc
grade_study_unclassified = $(GRADE_STUDY_OUT)_unclassified_bad
grade-study-unclassified-bad:
	@if $(call grade_study_session,func,SS,$(grade_study_unclassified),$(GRADE_STUDY_GRADE),$(GRADE_STUDY_PLACE_ODB),, \
	  $(call check_libs,SS),$(GRADE_STUDY_UNCLASSIFIED_SDC)); then \
	  echo "grade_paths passed endpoints whose worst path starts at scan_en"; exit 1; fi
	@$(call grade_study_lines,$(grade_study_unclassified),func_SS)
	@grep -E '^FAIL func_SS setup: [0-9]+ endpoints whose worst path is in no class$$' $(grade_study_unclassified)/func_SS.log
	@awk -F'\t' '$$1 == "unclassified" && $$2 == "setup" && $$4 == "scan_en" {found = 1} END {exit !found}' \
	  $(grade_study_unclassified)/func_SS.tsv || { echo "no unclassified line from scan_en in func_SS.tsv"; exit 1; }
	@if grep -qx end $(grade_study_unclassified)/func_SS.tsv; then echo "func_SS.tsv ends as a finished session"; exit 1; fi

# With ideal clocks a path's launch is taken from its clock's edge, and the session must stop when
# the constraints propagate a clock that it times as ideal.
GRADE_STUDY_IDEAL_SDC ?= $(FLOW_ROOT)/tests/cases/func_clk_root_propagated.sdc
grade_study_ideal = $(GRADE_STUDY_OUT)_ideal_bad
grade-study-ideal-bad:
	@if $(call grade_study_session,func,SS,$(grade_study_ideal),$(GRADE_STUDY_GRADE),$(GRADE_STUDY_PLACE_ODB),, \
	  $(call check_libs,SS),$(GRADE_STUDY_IDEAL_SDC)); then \
	  echo "grade_paths timed a propagated clk_root as ideal"; exit 1; fi
	@$(call grade_study_lines,$(grade_study_ideal),func_SS)
	@grep -E '^FAIL func_SS setup from clk_root: no ideal edge of the launch clock at .*\(clock prop\)' \
	  $(grade_study_ideal)/func_SS.log

# The summary must refuse a missing session, a missing class, an unclassified endpoint and a line
# that it can't read, each in a copy of the study's results.
grade_study_summary = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/grade_paths.py summary --out $(1) --modes $(GRADE_STUDY_MODES) \
  --corners $(GRADE_STUDY_CORNERS) --rst $(1)/summary.rst --tsv $(1)/summary.tsv
grade-study-summary-bad:
	@test -e $(GRADE_STUDY_OUT)/summary.tsv || { echo "grade-study-summary-bad: no study in $(GRADE_STUDY_OUT)"; exit 1; }
	@rm -rf $(GRADE_STUDY_OUT)_summary_bad
	@for case in session class unclassified unread; do \
	  mkdir -p $(GRADE_STUDY_OUT)_summary_bad/$$case && cp $(GRADE_STUDY_OUT)/*.tsv $(GRADE_STUDY_OUT)_summary_bad/$$case/; \
	done
	@rm $(GRADE_STUDY_OUT)_summary_bad/session/capture_FF.tsv
	@sed -i '/^class\thold\tclk_div2>clk_div4\t/d' $(GRADE_STUDY_OUT)_summary_bad/class/func_TT.tsv
	@sed -i 's/^end$$/unclassified\tsetup\tu_engine\/stray\/D\tu_regs\/stray\/QN\tclk_div2\tclk_div4\t-1.0\nend/' \
	  $(GRADE_STUDY_OUT)_summary_bad/unclassified/func_FF.tsv
	@sed -i 's/^runtime\t/run time\t/' $(GRADE_STUDY_OUT)_summary_bad/unread/shift_SS.tsv
	@for case in session class unclassified unread; do \
	  if $(call grade_study_summary,$(GRADE_STUDY_OUT)_summary_bad/$$case) 2> $(GRADE_STUDY_OUT)_summary_bad/$$case.log; then \
	    echo "grade_paths.py passed the bad input '$$case'"; exit 1; fi; \
	  cat $(GRADE_STUDY_OUT)_summary_bad/$$case.log; \
	done
	@grep -q 'missing session capture FF' $(GRADE_STUDY_OUT)_summary_bad/session.log
	@grep -q 'hold lacks the classes clk_div2>clk_div4' $(GRADE_STUDY_OUT)_summary_bad/class.log
	@grep -q 'unclassified setup endpoint u_engine/stray/D' $(GRADE_STUDY_OUT)_summary_bad/unclassified.log
	@grep -q "unparsed line 'run time" $(GRADE_STUDY_OUT)_summary_bad/unread.log
