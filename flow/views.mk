# Hand-off views of the routed block and the full sign-off, included from the Makefile

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
# The views are written from the database after the hold ECO (make eco).
VIEWS_RESULTS ?= $(FLOW_WORK)/results/asap7/sardoal_dpd/eco

view_session = mkdir -p $(VIEWS_DIR) $(FLOW_LOGS); \
  VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_RESULTS)/6_final.spef \
  VIEW_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc $(1) \
  openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/write_views.tcl > $(FLOW_LOGS)/views_$(2).log 2>&1

.PHONY: views gds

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
