# Full sign-off and our own checks, included from the Makefile

.PHONY: signoff signoff-own signoff-handoff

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

# From a clean checkout: the flow to GDS, sign-off's timing of the flow's result (its extraction and
# timing scripts feed the hold ECO), the ECO, the full sign-off in both modes on the ECO's database,
# our own checks and the hand-off views. The sign-off verdict, the own checks and the hand-off steps
# all decide the result.
# The timing run of the flow's result fails where the ECO has work to do, so its verdict is not
# taken; the ECO stops if the extraction or the timing script it reads is missing.
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_RECORD ?=
signoff_stamp = echo "=== `date -u +%H:%M:%S` $(1)"
signoff:
	@$(call signoff_stamp,flow)
	$(MAKE) --no-print-directory gds
	@$(call signoff_stamp,timing of the flow's result)
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=base --only parasitics,slack --out $(BUILD)/signoff/full
	@$(call signoff_stamp,hold ECO)
	$(MAKE) --no-print-directory eco
	@$(call signoff_stamp,sign-off)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/eco; status=$$?; \
	$(call signoff_stamp,own checks); \
	$(MAKE) --no-print-directory signoff-own; own=$$?; \
	$(call signoff_stamp,hand-off); \
	$(MAKE) --no-print-directory signoff-handoff; handoff=$$?; \
	$(call signoff_stamp,end); \
	echo "sign-off exit $$status, own checks exit $$own, hand-off exit $$handoff"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$handoff -eq 0
