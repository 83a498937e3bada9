# Hand-off views of the routed block and the full sign-off, included from the Makefile

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
# The views are written from the database after the hold ECO (make eco).
VIEWS_RESULTS ?= $(FLOW_WORK)/results/asap7/sardoal_dpd/eco

view_session = mkdir -p $(VIEWS_DIR) $(FLOW_LOGS); \
  VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_RESULTS)/6_final.spef \
  VIEW_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc $(1) \
  openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/write_views.tcl > $(FLOW_LOGS)/views_$(2).log 2>&1

.PHONY: views gds signoff signoff-own

gds: finish
	$(FLOW_MAKE) gds

# GDS, LEF, Liberty for the slow and the fast corner (each in a session of its own), netlist, SPEF
# and the SDC of both modes. The SDC files source the sign-off command's clock-arrival helpers.
views:
	$(call view_session,VIEW_KIND=lef VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd.lef,lef)
	$(call view_session,VIEW_KIND=lib VIEW_CORNER=slow VIEW_LIBERTY='$(CHECK_LIBS_slow)' \
	  VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd_slow.lib,slow)
	$(call view_session,VIEW_KIND=lib VIEW_CORNER=fast VIEW_LIBERTY='$(CHECK_LIBS_fast)' \
	  VIEW_OUT=$(VIEWS_DIR)/sardoal_dpd_fast.lib,fast)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/sardoal_dpd.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/sardoal_dpd.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/sardoal_dpd.spef
	cp $(FLOW_ROOT)/flow/sdc/func.sdc $(FLOW_ROOT)/flow/sdc/shift.sdc $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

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
