# Release 1.4: the corrected observation FIFO flush and engine reset, laid out again at 1.0625 GHz,
# included from the Makefile
#
# The RTL and bench changes are patches in eco/release_1_4/, applied to release 1.1's patched copy,
# and the loop alignment filter's patches in eco/loop_align/ after them.
# The layout is built from RTL by the grade's machinery (flow/grade_1200.mk and the grade's checks
# and hand-off) with GRADE_LEVEL=release_1_4: the same targets, at the 1.0625 GHz constraints, in
# build/release_1_4 and variants release_1_4 and release_1_4_eco. Each r14-NAME target runs
# grade-NAME in a make of its own at that level.

R14_DIR = $(FLOW_ROOT)/eco/release_1_4
ALIGN_DIR = $(FLOW_ROOT)/eco/loop_align
R14_BUILD = $(BUILD)/release_1_4
R14_SRC = $(R14_BUILD)/src
R14_ECO_VARIANT = release_1_4_eco

.PHONY: r14-src

# Release 1.1's patched copy (RTL and bench) with release 1.4's patches, written to a scratch folder
# first and synchronized by content, so that files that did not change keep their dates. The capture
# unit's bench and the models are copied in too, since the alignment filter's unit bench is a patch.
r14-src: swap-src
	rm -rf $(R14_SRC).new
	mkdir -p $(R14_BUILD)
	cp -r $(SWAP_SRC) $(R14_SRC).new
	cd $(R14_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(R14_DIR)/rtl.patch
	cd $(R14_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(R14_DIR)/bench.patch
	cd $(R14_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(ALIGN_DIR)/rtl.patch
	cd $(R14_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(ALIGN_DIR)/bench.patch
	mkdir -p $(R14_SRC).new/tests/unit
	cp -r $(FLOW_ROOT)/tests/unit/capture $(R14_SRC).new/tests/unit/capture
	cp -r $(FLOW_ROOT)/model $(R14_SRC).new/model
	cd $(R14_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(ALIGN_DIR)/unit.patch
	mkdir -p $(R14_SRC)
	rsync -rc --delete $(R14_SRC).new/ $(R14_SRC)/
	rm -rf $(R14_SRC).new

# The grade's targets at release 1.4's level
R14_TARGETS = gds flow-timing eco eco-bad signoff release own crossings cap-analysis handoff paths bench lane
.PHONY: $(addprefix r14-,$(R14_TARGETS))
$(addprefix r14-,$(R14_TARGETS)): r14-%:
	$(MAKE) --no-print-directory grade-$* GRADE_LEVEL=release_1_4

# Both levels from a clean checkout, at one commit. Release 1.0's flow, hold ECO and release 1.1's
# ECO (the start of [frozen] for both levels) run beside the grade's lane, then release 1.4's lane
# beside the grade's sign-off and checks, then release 1.4's sign-off and checks. Sign-off runs at
# six threads wherever it shares the machine with a flow lane, so that no part takes more than 14.
# Each step writes a log of its own in build/release_1_4/logs, printed when its part ends.
R14_CHAIN_LOGS = $(R14_BUILD)/logs
R14_SHARED_CORES = 6
R14_CHAIN_STEPS = release_lane grade_lane grade_pins r14_lane grade_signoff grade_own grade_handoff grade_crossings \
  grade_capture r14_signoff r14_own r14_handoff r14_crossings r14_capture
r14_step = $(MAKE) --no-print-directory $(1) > $(R14_CHAIN_LOGS)/$(2).log 2>&1; echo $$? > $(R14_CHAIN_LOGS)/$(2).status
r14_side = ( $(call r14_step,$(1),$(2)) ) &
r14_show = tail -40 $(R14_CHAIN_LOGS)/$(1).log; echo "=== $(1) exit `cat $(R14_CHAIN_LOGS)/$(1).status`"
r14_passed = ( for step in $(1); do test "`cat $(R14_CHAIN_LOGS)/$$step.status 2>/dev/null`" = 0 || exit 1; done )
R14_GRADE_CHECKS = grade-own:grade_own grade-handoff:grade_handoff grade-crossings:grade_crossings \
  grade-cap-analysis:grade_capture
R14_CHECKS = r14-own:r14_own r14-handoff:r14_handoff r14-crossings:r14_crossings r14-cap-analysis:r14_capture

.PHONY: release-1-4 release-1-4-grade
# The grade's sign-off, then its own checks, hand-off, crossing table and capture analysis one
# after another, at most six threads beside release 1.4's lane
release-1-4-grade:
	@if $(call r14_passed,release_lane grade_lane); then \
	  $(call r14_step,grade-signoff GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT) SIGNOFF_CORES=$(R14_SHARED_CORES),grade_signoff); \
	else echo 1 > $(R14_CHAIN_LOGS)/grade_signoff.status; fi
	@$(foreach check,$(R14_GRADE_CHECKS),\
	  $(call r14_step,$(word 1,$(subst :, ,$(check))) GRADE_FINAL_VARIANT=$(GRADE_ECO_VARIANT),$(word 2,$(subst :, ,$(check))));)

release-1-4:
	@rm -rf $(R14_CHAIN_LOGS); mkdir -p $(R14_CHAIN_LOGS)
	@$(call grade_stamp,release lane beside the grade lane)
	@$(call r14_side,grade-release-lane,release_lane) \
	$(call r14_side,grade-lane SIGNOFF_CORES=$(R14_SHARED_CORES),grade_lane) \
	wait; $(call r14_show,release_lane); $(call r14_show,grade_lane)
	@$(call grade_stamp,pin table from release 1.1's rebuilt database)
	@$(call r14_step,grade-pins,grade_pins); $(call r14_show,grade_pins)
	@$(call grade_stamp,release 1.4 lane beside the grade's sign-off and checks)
	@$(call r14_side,r14-lane,r14_lane) $(call r14_side,release-1-4-grade,grade_checks) \
	wait; for step in r14_lane grade_signoff grade_own grade_handoff grade_crossings grade_capture; do $(call r14_show,$$step); done
	@$(call grade_stamp,sign-off of release 1.4)
	@if $(call r14_passed,release_lane r14_lane); then \
	  $(call r14_step,r14-signoff GRADE_FINAL_VARIANT=$(R14_ECO_VARIANT),r14_signoff); \
	else echo 1 > $(R14_CHAIN_LOGS)/r14_signoff.status; fi; $(call r14_show,r14_signoff)
	@$(call grade_stamp,own checks and hand-off of release 1.4)
	@$(foreach check,$(R14_CHECKS),\
	  $(call r14_side,$(word 1,$(subst :, ,$(check))) GRADE_FINAL_VARIANT=$(R14_ECO_VARIANT),$(word 2,$(subst :, ,$(check))))) \
	wait; for step in r14_own r14_handoff r14_crossings r14_capture; do $(call r14_show,$$step); done
	@$(call grade_stamp,end)
	@cd $(R14_CHAIN_LOGS) && failed=0; for step in $(R14_CHAIN_STEPS); do \
	  status=`cat $$step.status 2>/dev/null || echo none`; echo "$$step exit $$status"; \
	  test "$$status" = 0 || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

# The FIFO's Gray pointer check on its failing input: the bad copy moves the read side's Gray count
# to the flush point in one edge, as the single-edge flush of release 1.1 moved its read pointer.
# The capture run must stop on the check, with the status of Verilator's $stop, and not on a crash
# or time-out.
R14_ASSERT_WORK = $(BUILD)/release_1_4/assert
R14_ASSERT_PATCH = $(FLOW_ROOT)/tests/cases/fifo_gray_bad.patch
R14_ASSERT_MESSAGE = rd_gray moved from
R14_ASSERT_TESTS = capture

.PHONY: r14-assert-bad
r14-assert-bad: GRADE_ASSERT_PERIOD_NS = 0.941176
r14-assert-bad: r14-src
	rm -rf $(R14_ASSERT_WORK)/bad
	mkdir -p $(R14_ASSERT_WORK)/bad
	cp -r $(R14_SRC) $(R14_ASSERT_WORK)/bad/src
	cd $(R14_ASSERT_WORK)/bad/src && patch -p1 --no-backup-if-mismatch --quiet < $(R14_ASSERT_PATCH)
	grep -q 'assert ($$countones(rd_gray ^ rd_gray_before) <= 1)' $(R14_ASSERT_WORK)/bad/src/rtl/dpd_obs_fifo.sv
	$(call grade_assert_build,$(R14_ASSERT_WORK)/bad)

	for test in $(R14_ASSERT_TESTS); do \
	  status=0; $(call grade_assert_run,$(R14_ASSERT_WORK)/bad,$$test) || status=$$?; \
	  echo "$$test: exit status $$status"; \
	  grep -m 1 '$(R14_ASSERT_MESSAGE)' $(R14_ASSERT_WORK)/bad/$$test.log || \
	    { echo "r14-assert-bad: $$test ran without the check's message"; exit 1; }; \
	  case $$status in 0|1) ;; *) echo "r14-assert-bad: $$test ended with status $$status"; exit 1 ;; esac; \
	done
	@echo "r14-assert-bad: the Gray pointer check failed on the bad copy"
