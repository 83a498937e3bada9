# Full sign-off and our own checks, included from the Makefile

.PHONY: signoff signoff-own

# Our own checks of the targets that the sign-off command does not measure, on the database after
# the ECO
SIGNOFF_OWN = clock-check layout-check scan-sim xprop-sim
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

# From a clean checkout: the flow to GDS, sign-off's timing of the flow's result (its extraction and
# timing scripts feed the hold ECO), the ECO, the full sign-off in both modes on the ECO's database,
# then our own checks. The sign-off verdict and the own checks both decide the result.
# The timing run of the flow's result fails where the ECO has work to do, so its verdict is not
# taken; the ECO stops if the extraction or the timing script it reads is missing.
signoff: gds
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=base --only parasitics,slack --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory eco
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco; status=$$?; \
	$(MAKE) --no-print-directory signoff-own; own=$$?; \
	test $$status -eq 0 -a $$own -eq 0
