# Full sign-off and our own checks, included from the Makefile

.PHONY: signoff signoff-own signoff-handoff cap-stage

# Our own checks of the targets that the sign-off command does not measure, on the database after
# the ECO, each with the bad input that it must refuse
SIGNOFF_OWN = clock-check clock-check-bad layout-check layout-check-bad scan-sim scan-sim-bad xprop-sim xprop-sim-bad
SIGNOFF_OWN_FILES = CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
  NETLIST=$(ECO_RESULTS)/6_final.v
signoff-own:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_OWN_FILES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off: the views of the database that sign-off judged, their stand-alone check and the crossing
# table
SIGNOFF_HANDOFF = views views-check views-check-bad views-doc crossings crossings-bad
signoff-handoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_HANDOFF); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "hand-off: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# From a clean checkout: release 1.0, then release 1.1, then release 1.2.
# Release 1.0: the flow to GDS, sign-off's timing of the flow's result (its extraction and timing
# scripts feed the hold ECO), the hold ECO, the full sign-off in both modes on the ECO's database,
# our own checks and the hand-off views.
# Release 1.1: the synthesis of the patched RTL (beside the flow), the functional ECO on release
# 1.0's database with that sign-off's extraction, its own sign-off, our own checks on its database
# and its hand-off views. Release 1.2: the sign-off of release 1.1's database with mode capture,
# our own checks with the clock trees under clk_scan, the hand-off with the port models and their QA,
# and the capture analysis. Release 1.0's own checks and hand-off run beside the ECO, release
# 1.1's beside the sign-off of release 1.2, and release 1.2's side by side; each writes a log of
# its own, printed when it ends.
# Every sign-off verdict, own check and hand-off step decides the result. The timing run of the
# flow's result fails where the hold ECO has work to do, so its verdict is not taken; the ECOs stop
# if the extraction or the timing script that they read is missing.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_RECORD ?=
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_STEPS = release_1_0 own_1_0 handoff_1_0 swap_eco release_1_1 own_1_1 handoff_1_1 release_1_2 own_1_2 handoff_1_2 \
  analysis_1_2
signoff_stamp = echo "=== `date -u +%H:%M:%S` $(1)"
# (target, log): a make target in the background, its exit status in LOG.status
signoff_side = ( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(2).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(2).status ) &
signoff_show = cat $(SIGNOFF_LOGS)/$(1).log; echo "=== $(1) exit `cat $(SIGNOFF_LOGS)/$(1).status`"
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_stamp,flow and the synthesis of release 1.1)
	@$(call signoff_side,swap-synth,swap_synth) \
	$(MAKE) --no-print-directory gds; flow=$$?; wait; $(call signoff_show,swap_synth); \
	test $$flow -eq 0 -a `cat $(SIGNOFF_LOGS)/swap_synth.status` -eq 0
	@$(call signoff_stamp,timing of the flow's result)
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=base --only parasitics,slack --out $(BUILD)/signoff/full
	@$(call signoff_stamp,hold ECO)
	$(MAKE) --no-print-directory eco
	@$(call signoff_stamp,sign-off of release 1.0)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/eco; echo $$? > $(SIGNOFF_LOGS)/release_1_0.status
	@$(call signoff_stamp,own checks and hand-off of release 1.0 beside the ECO of release 1.1)
	@$(call signoff_side,signoff-own,own_1_0) $(call signoff_side,signoff-handoff,handoff_1_0) \
	$(MAKE) --no-print-directory swap-eco > $(SIGNOFF_LOGS)/swap_eco.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/swap_eco.status; \
	wait; $(call signoff_show,own_1_0); $(call signoff_show,handoff_1_0); $(call signoff_show,swap_eco)
	@$(call signoff_stamp,sign-off of release 1.1)
	-test `cat $(SIGNOFF_LOGS)/swap_eco.status` -eq 0 && \
	  signoff run $(SWAP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/swap_irq; \
	  echo $$? > $(SIGNOFF_LOGS)/release_1_1.status
	@$(call signoff_stamp,own checks and hand-off of release 1.1 beside the sign-off of release 1.2)
	@$(call signoff_side,swap-own,own_1_1) $(call signoff_side,swap-handoff,handoff_1_1) \
	$(MAKE) --no-print-directory cap-signoff > $(SIGNOFF_LOGS)/release_1_2.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/release_1_2.status; \
	wait; $(call signoff_show,own_1_1); $(call signoff_show,handoff_1_1); $(call signoff_show,release_1_2)
	@$(call signoff_stamp,own checks and hand-off of release 1.2 beside its capture analysis)
	@$(call signoff_side,cap-own,own_1_2) $(call signoff_side,cap-handoff,handoff_1_2) $(call signoff_side,cap-analysis,analysis_1_2) \
	wait; $(call signoff_show,own_1_2); $(call signoff_show,handoff_1_2); $(call signoff_show,analysis_1_2)
	@$(call signoff_stamp,end)
	@cd $(SIGNOFF_LOGS) && for step in $(SIGNOFF_STEPS); do echo "$$step exit `cat $$step.status`"; done; \
	test `cat $(addsuffix .status,$(SIGNOFF_STEPS)) | tr -d '0\n' | wc -c` -eq 0

# Release 1.2 alone, on a build that holds release 1.1: its sign-off, then its own checks, hand-off
# and capture analysis side by side
CAP_STEPS = release_1_2 own_1_2 handoff_1_2 analysis_1_2
cap-stage:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_stamp,sign-off of release 1.2)
	@$(MAKE) --no-print-directory cap-signoff > $(SIGNOFF_LOGS)/release_1_2.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/release_1_2.status; \
	$(call signoff_show,release_1_2)
	@$(call signoff_stamp,own checks and hand-off of release 1.2 beside its capture analysis)
	@$(call signoff_side,cap-own,own_1_2) $(call signoff_side,cap-handoff,handoff_1_2) $(call signoff_side,cap-analysis,analysis_1_2) \
	wait; $(call signoff_show,own_1_2); $(call signoff_show,handoff_1_2); $(call signoff_show,analysis_1_2)
	@$(call signoff_stamp,end)
	@cd $(SIGNOFF_LOGS) && for step in $(CAP_STEPS); do echo "$$step exit `cat $$step.status`"; done; \
	test `cat $(addsuffix .status,$(CAP_STEPS)) | tr -d '0\n' | wc -c` -eq 0
