# Hold ECO on the routed database, written as a flow variant of its own, included from the Makefile

ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/sardoal_dpd/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/sardoal_dpd/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/sardoal_dpd/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 15
# Sign-off's own extraction of the routed base design at FF, which the flow's differs from by up to
# 17 ps of hold slack
ECO_SPEF ?= $(BUILD)/signoff/full/parasitics/FF.spef
ECO_STA_TCL ?= $(BUILD)/signoff/full/timing/shift/FF/sta.tcl
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco

# Shift-mode hold at the fast corner, then the final report and GDS of the variant. The ECO's
# database stands in for the flow's fill stage, so the variant's report and GDS steps run on it.
eco:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ECO_STA_TCL=$(ECO_STA_TCL) ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(ECO_SPEF) \
	  ECO_SDC=$(FLOW_ROOT)/flow/sdc/shift.sdc ECO_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPORTS=$(ECO_REPORTS) ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(ECO_FILL_CELLS)' \
	  openroad -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/eco/hold_eco.tcl \
	  > $(ECO_LOGS)/6_0_hold_eco.log 2>&1
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_report do-gds
