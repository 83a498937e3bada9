# Own checks of the grade's or release 1.4's final database, crossing table and capture analysis,
# included from the Makefile

# The checks are those of the releases, run on the level's final database (GRADE_FINAL) and its
# sign-off export (GRADE_SIGNOFF), with their outputs under GRADE_OWN_WORK. Every tool reads the
# level's constraints, so SARDOAL_GRADE goes into the environment of each target here. The three
# main targets may run side by side, so each has a folder of its own.
GRADE_OWN_WORK ?= $(GRADE_BUILD)/own
GRADE_CROSS_DOC ?= $(GRADE_DOC)/crossings.rst

GRADE_OWN_TARGETS = grade-own grade-scan-sim grade-xprop-sim grade-xprop-sim-bad grade-crossings \
  grade-crossings-table grade-crossings-register-bad grade-cap-analysis grade-cap-analysis-bad
.PHONY: $(GRADE_OWN_TARGETS)
$(GRADE_OWN_TARGETS): export SARDOAL_GRADE = $(GRADE_SPEED)

# Own checks, each with the bad input that it must refuse. Release 1.4 has no register of the
# grade's to find on the chains.
GRADE_SCAN_SIM = $(if $(GRADE_NEW_REGISTER),grade-scan-sim,scan-sim)
GRADE_OWN = clock-check clock-check-scan clock-check-bad clock-check-scan-bad layout-check layout-check-bad \
  $(GRADE_SCAN_SIM) scan-sim-bad grade-xprop-sim grade-xprop-sim-bad
GRADE_OWN_FILES = FLOW_WORK=$(GRADE_OWN_WORK)/checks/flow FLOW_VARIANT=$(GRADE_VARIANT) \
  CHECK_ODB=$(GRADE_SIGNOFF)/layout/final.odb CHECK_SPEF=$(GRADE_SIGNOFF)/parasitics/SS.spef \
  CHECK_SPEF_slow=$(GRADE_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_fast=$(GRADE_SIGNOFF)/parasitics/FF.spef CHECK_PLAN=$(GRADE_PLAN) \
  NETLIST=$(GRADE_FINAL)/6_final.v SCAN_CHAINS=$(GRADE_CHAINS) SIMS_WORK=$(GRADE_OWN_WORK)/checks/sims \
  CAP_WORK=$(GRADE_OWN_WORK)/checks/capture
grade-own:
	@passed=0; failed=0; \
	for step in $(GRADE_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(GRADE_OWN_FILES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks of $(GRADE_LABEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift, then the order that it was checked against: the registers at both ends of each
# chain, and the place of the grade's new register
grade-scan-sim:
	$(MAKE) --no-print-directory scan-sim
	@awk '!/^#/ { count[$$1]++; if (!($$1 in first)) first[$$1] = $$3; last[$$1] = $$3; domain[$$1] = $$4 } \
	  index($$3, "$(GRADE_NEW_REGISTER)$$") == 1 { place = "chain " $$1 " position " $$2 } \
	  END { for (chain = 0; chain < 8; chain++) \
	          printf "scan order: chain %d %s length %d, from %s (scan_in) to %s (scan_out)\n", \
	            chain, domain[chain], count[chain], first[chain], last[chain]; \
	        print "scan order: $(GRADE_NEW_REGISTER) " (place == "" ? "on no chain" : "at " place) }' $(SCAN_CHAINS)

# Four-state reset simulation on the level's sources. tests/xprop/run.sh reads the RTL folder
# beside it, so it runs from a tree of links whose rtl is the level's: every module is then the
# level's, dpd_regs and dpd_clocks included. The compiled bench must hold a register that only the
# level's RTL has: engine_active_q of the grade's dpd_clocks, or flush_done_toggle of release
# 1.4's observation FIFO.
grade_xprop_tree = test -f $(GRADE_SRC)/rtl/dpd_clocks.sv || { echo "xprop FAIL: no sources in $(GRADE_SRC)/rtl"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1)/tests/xprop && ln -s $(GRADE_SRC)/rtl $(1)/rtl && \
  ln -s $(FLOW_ROOT)/tests/xprop/run.sh $(FLOW_ROOT)/tests/xprop/xprop_tb.sv $(1)/tests/xprop/
grade-xprop-sim:
	@$(call grade_xprop_tree,$(SIMS_WORK)/xprop_grade/tree)
	@echo "xprop: sources $(GRADE_SRC)/rtl, which differ from rtl/ in:" \
	  `for file in $(GRADE_SRC)/rtl/*.sv; do cmp -s $$file $(FLOW_ROOT)/rtl/$${file##*/} || echo $${file##*/}; done`
	$(SIMS_WORK)/xprop_grade/tree/tests/xprop/run.sh $(SIMS_WORK)/xprop_grade/run
	grep -q '$(GRADE_XPROP_MARK)' $(SIMS_WORK)/xprop_grade/run/xprop_tb.vvp

# The level's dpd_regs without the reset of bvalid_reg must show as unknown axi_bvalid.
GRADE_XPROP_BAD = $(FLOW_ROOT)/tests/cases/xprop_grade_bvalid.sed
grade-xprop-sim-bad:
	@$(call grade_xprop_tree,$(SIMS_WORK)/xprop_grade_bad/tree)
	mkdir -p $(SIMS_WORK)/xprop_grade_bad/run
	sed -f $(GRADE_XPROP_BAD) $(GRADE_SRC)/rtl/dpd_regs.sv > $(SIMS_WORK)/xprop_grade_bad/dpd_regs.sv
	test `diff $(GRADE_SRC)/rtl/dpd_regs.sv $(SIMS_WORK)/xprop_grade_bad/dpd_regs.sv | grep -c '^[<>]'` -eq 1
	if $(SIMS_WORK)/xprop_grade_bad/tree/tests/xprop/run.sh $(SIMS_WORK)/xprop_grade_bad/run \
	  $(SIMS_WORK)/xprop_grade_bad/dpd_regs.sv > $(SIMS_WORK)/xprop_grade_bad/run.log 2>&1; then \
	  echo "xprop passed $(GRADE_OF) sources with a missing reset"; exit 1; fi
	grep -E '^(axi_bvalid|xprop FAIL)' $(SIMS_WORK)/xprop_grade_bad/run.log
	grep -Eq '^axi_bvalid .* unknown +[1-9][0-9]* .*FAIL$$' $(SIMS_WORK)/xprop_grade_bad/run.log
	test $$(grep -c ' FAIL$$' $(SIMS_WORK)/xprop_grade_bad/run.log) -eq 1

# Crossing table of the level on its sign-off export, with the grade's windows at engine_active_q
GRADE_CROSSINGS = CROSS_ODB=$(GRADE_SIGNOFF)/layout/final.odb CROSS_SPEF_SS=$(GRADE_SIGNOFF)/parasitics/SS.spef \
  CROSS_SPEF_FF=$(GRADE_SIGNOFF)/parasitics/FF.spef CROSS_WORK=$(GRADE_OWN_WORK)/crossings \
  CROSS_DOC=$(GRADE_CROSS_DOC) CROSS_TARGET=$(GRADE_PREFIX)-crossings
GRADE_CROSS_STEPS = grade-crossings-table crossings-bad $(if $(GRADE_NEW_REGISTER),grade-crossings-register-bad)
grade-crossings:
	@passed=0; failed=0; \
	for step in $(GRADE_CROSS_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(GRADE_CROSSINGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "crossing table of $(GRADE_LABEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

cross_grade_document = $(call cross_document,$(1),$(2)) $(if $(GRADE_NEW_REGISTER),--engine-active-q \
  --pairs SS=$(3)/pairs_SS.tsv --pairs FF=$(3)/pairs_FF.tsv)

# Both corners, the clk_root period that each session read, then the document
grade-crossings-table:
	@$(call cross_session,SS,$(CROSS_WORK),$(CROSS_SDC),$(CROSS_SPEF_SS)); ss=$$?; $(call cross_lines,$(CROSS_WORK),SS); \
	$(call cross_session,FF,$(CROSS_WORK),$(CROSS_SDC),$(CROSS_SPEF_FF)); ff=$$?; $(call cross_lines,$(CROSS_WORK),FF); \
	test $$ss -eq 0 -a $$ff -eq 0
	@for corner in SS FF; do \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_period.py --sdc $(CROSS_WORK)/crossings_$$corner.sdc \
	    --clock clk_root --period $(GRADE_ROOT_PS) || exit 1; \
	done
	@mkdir -p $(dir $(CROSS_DOC))
	@$(call cross_grade_document,$(CROSS_WORK),$(CROSS_DOC),$(CROSS_WORK))

# The document must refuse the grade's pairs without engine_active_q.
grade-crossings-register-bad:
	@mkdir -p $(CROSS_WORK)/register_bad
	@for corner in SS FF; do \
	  grep -v 'engine_active_q' $(CROSS_WORK)/pairs_$$corner.tsv > $(CROSS_WORK)/register_bad/pairs_$$corner.tsv || exit 1; \
	done
	@if $(call cross_grade_document,$(CROSS_WORK),$(CROSS_WORK)/register_bad/crossings.rst,$(CROSS_WORK)/register_bad) \
	  > $(CROSS_WORK)/register_bad/document.log 2>&1; then \
	  echo "crossing_table.py passed pairs without engine_active_q"; exit 1; fi
	@grep '^FAIL SS pairs: no register pair from clk_div2 ends at u_clocks/engine_active_q' $(CROSS_WORK)/register_bad/document.log

# Capture analysis of the level's sign-off export at SS, TT and FF, then its bad inputs
GRADE_CAP_FILES = CAP_WORK=$(GRADE_OWN_WORK)/capture CAP_ANALYSIS_SIGNOFF=$(GRADE_SIGNOFF) \
  CAP_ANALYSIS_OUT=$(GRADE_OWN_WORK)/capture/analysis
grade-cap-analysis:
	@passed=0; failed=0; \
	for corner in SS TT FF; do \
	  echo "=== capture $$corner"; \
	  if $(MAKE) --no-print-directory cap-analysis-one $(GRADE_CAP_FILES) CAP_ANALYSIS_CORNER=$$corner; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== capture $$corner FAILED"; fi; \
	done; \
	echo "=== grade-cap-analysis-bad"; \
	if $(MAKE) --no-print-directory grade-cap-analysis-bad $(GRADE_CAP_FILES); then passed=$$((passed + 1)); else \
	  failed=$$((failed + 1)); echo "=== grade-cap-analysis-bad FAILED"; fi; \
	echo "capture analysis of $(GRADE_LABEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The analysis must refuse the level's flow database before the ECO, which the sign-off
# extraction of the final database does not annotate (escaped names, and the ECO's cells missing), and
# scan_en launched 4.5 ns after the falling edge. After an ECO of
# the routed database the final database is written from sign-off's export, so it can't serve.
GRADE_FLOW_ODB ?= $(GRADE_RESULTS)/6_final.odb
grade-cap-analysis-bad:
	@if $(MAKE) --no-print-directory cap-analysis-one CAP_ANALYSIS_ODB=$(GRADE_FLOW_ODB) \
	  CAP_ANALYSIS_OUT=$(CAP_ANALYSIS_OUT)_bad CAP_ANALYSIS_CORNER=FF; then \
	  echo "capture_paths passed a database that the extraction does not annotate"; exit 1; fi
	@grep -E '^FAIL FF parasitics: [0-9]+ failures of the annotation of ' $(CAP_ANALYSIS_OUT)_bad/capture_FF.log
	@if $(MAKE) --no-print-directory cap-analysis-one CAP_ANALYSIS_OUT=$(CAP_ANALYSIS_OUT)_late \
	  CAP_ANALYSIS_CORNER=FF CAP_SCAN_EN_DELAY=4500; then \
	  echo "capture_paths passed scan_en launched 4.5 ns late"; exit 1; fi
	@grep -E '^FAIL FF scan_en setup: [0-9]+ endpoints below 0' $(CAP_ANALYSIS_OUT)_late/capture_FF.log
