# Release 1.1, functional ECO swap_irq (IRQ_STATUS and IRQ_ENABLE bit 3, swap_done) on the routed
# database of release 1.0, included from the Makefile
#
# The frozen RTL and bench stay as they are. The change is a patch in eco/swap_irq/, applied to a
# copy under build/. The copy is the RTL and bench of the ECO's sign-off configuration, and its
# synthesis (same script and settings as release 1.0) is the netlist that the ECO's layout is
# proved equal to.

SWAP_VARIANT = swap_irq
SWAP_DIR = $(FLOW_ROOT)/eco/swap_irq
SWAP_SRC = $(BUILD)/eco/swap_irq/src
SWAP_WORK = $(BUILD)/eco/swap_irq/work
SWAP_RESULTS = $(FLOW_WORK)/results/asap7/sardoal_dpd/$(SWAP_VARIANT)
SWAP_REPORTS = $(FLOW_WORK)/reports/asap7/sardoal_dpd/$(SWAP_VARIANT)
SWAP_LOGS = $(FLOW_WORK)/logs/asap7/sardoal_dpd/$(SWAP_VARIANT)
SWAP_CONFIG = signoff/sardoal_dpd_swap_irq.toml

# The start: release 1.0's final database, as its own sign-off judged it, with that sign-off's
# extraction at FF and its FF timing script (for the list of libraries that it read)
SWAP_START = $(ECO_RESULTS)/6_final.odb
SWAP_START_SIGNOFF ?= $(BUILD)/signoff/eco
SWAP_SPEF ?= $(SWAP_START_SIGNOFF)/parasitics/FF.spef
SWAP_STA_TCL ?= $(SWAP_START_SIGNOFF)/timing/func/FF/sta.tcl
# Hold margin at FF in both modes, for the new paths and for the endpoints of release 1.0 that
# are below it
SWAP_HOLD_MARGIN ?= 5

SWAP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(SWAP_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: swap-src swap-synth swap-patch swap-eco swap-eco-patch swap-eco-route

# The patched copy. It is written to a scratch folder first and synchronized by content, so that
# files that did not change keep their dates and the synthesis is not run again for nothing.
swap-src:
	rm -rf $(SWAP_SRC).new
	mkdir -p $(SWAP_SRC).new/tests
	cp -r $(FLOW_ROOT)/rtl $(SWAP_SRC).new/rtl
	cp -r $(FLOW_ROOT)/tests/tb $(SWAP_SRC).new/tests/tb
	cd $(SWAP_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(SWAP_DIR)/rtl.patch
	cd $(SWAP_SRC).new && patch -p1 --no-backup-if-mismatch --quiet < $(SWAP_DIR)/bench.patch
	mkdir -p $(SWAP_SRC)
	rsync -rc --delete $(SWAP_SRC).new/ $(SWAP_SRC)/
	rm -rf $(SWAP_SRC).new

# The patched RTL through release 1.0's synthesis
swap-synth: swap-src
	$(SWAP_MAKE) VERILOG_FILES="`ls $(SWAP_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' '`" synth

# The gate-level difference, mapped to LVT cells at SS
SWAP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SWAP_PATCH_LIBS = $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(SWAP_WORK)/lib/asap7sc7p5t_$(group).lib)
SWAP_PATCH_SEQ = $(SWAP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
swap-patch:
	mkdir -p $(SWAP_WORK)/lib
	for file in $(notdir $(SWAP_PATCH_LIBS)); do gunzip -c $(SWAP_LIB_DIR)/$$file.gz > $(SWAP_WORK)/lib/$$file; done
	PATCH_LIBERTY='$(SWAP_PATCH_LIBS) $(SWAP_PATCH_SEQ)' PATCH_SEQ_LIBERTY=$(SWAP_PATCH_SEQ) \
	  PATCH_SOURCE=$(SWAP_DIR)/patch.sv PATCH_DONT_USE='$(FLOW_DONT_USE)' \
	  PATCH_JSON=$(SWAP_WORK)/patch.json PATCH_VERILOG=$(SWAP_WORK)/patch.v \
	  yosys -q -l $(SWAP_WORK)/patch.log -c $(FLOW_ROOT)/flow/eco/swap_irq_patch.tcl
	grep -A30 'Number of cells' $(SWAP_WORK)/patch.log | head -40

# The ECO stage: two openroad sessions at FF (the patch with hold in mode func, then hold in mode
# shift and the routing of the touched nets), then the variant's final report and GDS. New cells take
# the free sites nearest to their aims, in the band of u_regs (south), and a clock leaf
# may take new flops up to 24 sinks.
SWAP_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  ECO_STA_TCL=$(SWAP_STA_TCL) ECO_SPEF=$(SWAP_SPEF) ECO_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl \
  ECO_STATE=$(SWAP_WORK)/start_state.tcl ECO_REMOVED_FILL=$(SWAP_REPORTS)/fill_removed.txt \
  ECO_CONNECTIONS=$(SWAP_DIR)/connections.txt ECO_PATCH_JSON=$(SWAP_WORK)/patch.json \
  ECO_CLOCK_REFERENCE='u_regs/irq_status\[2\]$$_SDFF_PN0_' ECO_SCAN_DOMAIN=clk_div2 \
  ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(SWAP_RESULTS)/scan_chains.txt \
  ECO_HOLD_MARGIN=$(SWAP_HOLD_MARGIN) ECO_LEAF_SINKS=24 ECO_PLAN=$(FLOW_OBJECTS)/sardoal_floorplan.json ECO_BAND=south ECO_REPORTS=$(SWAP_REPORTS) \
  ECO_FIGURES=$(SWAP_REPORTS)/eco_figures.txt ECO_TOUCHED=$(SWAP_REPORTS)/nets_rerouted.txt \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(ECO_FILL_CELLS)'
SWAP_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/eco/swap_irq_eco.tcl

swap-eco: swap-eco-patch swap-eco-route

swap-eco-patch: swap-patch
	mkdir -p $(SWAP_RESULTS) $(SWAP_REPORTS) $(SWAP_LOGS) $(SWAP_WORK)
	test -f $(SWAP_START) -a -f $(SWAP_SPEF) -a -f $(SWAP_STA_TCL)
	$(SWAP_ECO_ENV) ECO_PHASE=patch ECO_DATABASE=$(SWAP_START) ECO_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc \
	  ECO_OUT=$(SWAP_RESULTS)/6_0_patch.odb $(SWAP_OPENROAD) > $(SWAP_LOGS)/6_0_patch.log 2>&1
	grep '^ECO' $(SWAP_LOGS)/6_0_patch.log

swap-eco-route:
	$(SWAP_ECO_ENV) ECO_PHASE=shift ECO_DATABASE=$(SWAP_RESULTS)/6_0_patch.odb ECO_SDC=$(FLOW_ROOT)/flow/sdc/shift.sdc \
	  ECO_OUT=$(SWAP_RESULTS)/6_1_fill.odb $(SWAP_OPENROAD) > $(SWAP_LOGS)/6_0_route.log 2>&1
	grep '^ECO' $(SWAP_LOGS)/6_0_route.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SWAP_RESULTS)/6_1_fill.sdc
	$(SWAP_MAKE) do-6_report do-gds

# Sign-off of the ECO's layout, with its own configuration
swap-signoff:
	signoff run $(SWAP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/swap_irq

# Our own checks on the ECO's database, each with the bad input that it must refuse. The
# four-state reset simulation runs on the patched RTL.
SWAP_OWN = clock-check clock-check-bad layout-check layout-check-bad scan-sim scan-sim-bad swap-xprop-sim xprop-sim-bad
SWAP_OWN_FILES = FLOW_VARIANT=$(SWAP_VARIANT) CHECK_ODB=$(SWAP_RESULTS)/6_final.odb CHECK_SPEF=$(SWAP_RESULTS)/6_final.spef \
  CHECK_PLAN=$(FLOW_WORK)/objects/asap7/sardoal_dpd/base/sardoal_floorplan.json \
  NETLIST=$(SWAP_RESULTS)/6_final.v SCAN_CHAINS=$(SWAP_RESULTS)/scan_chains.txt SIMS_WORK=$(BUILD)/sims/swap_irq
swap-own:
	@passed=0; failed=0; \
	for step in $(SWAP_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SWAP_OWN_FILES); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks of the ECO: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

swap-xprop-sim: swap-src
	$(SIMS_ROOT)/tests/xprop/run.sh $(SIMS_WORK)/xprop $(SWAP_SRC)/rtl/dpd_regs.sv

# Hand-off of release 1.1: the views of the ECO's database, their stand-alone check and the
# crossing table. The documents of release 1.0 (doc/views.rst, doc/crossings.rst) stay with their
# own targets.
SWAP_VIEWS = VIEWS_DIR=$(BUILD)/views_swap_irq VIEWS_RESULTS=$(SWAP_RESULTS) VIEWS_SIGNOFF=$(BUILD)/signoff/swap_irq \
  VIEWS_CHAINS=$(SWAP_RESULTS)/scan_chains.txt \
  VIEWS_DOC=$(FLOW_ROOT)/doc/release_1_1/views.rst VIEWS_RUN=clean4 VIEWS_TARGET=swap-handoff \
  VIEWS_SOURCE="the routed block after the swap_irq ECO of release 1.1"
SWAP_CROSSINGS = CROSS_ODB=$(BUILD)/signoff/swap_irq/layout/final.odb CROSS_SPEF_SS=$(BUILD)/signoff/swap_irq/parasitics/SS.spef \
  CROSS_SPEF_FF=$(BUILD)/signoff/swap_irq/parasitics/FF.spef CROSS_WORK=$(BUILD)/crossings_swap_irq \
  CROSS_DOC=$(FLOW_ROOT)/doc/release_1_1/crossings.rst CROSS_TARGET=swap-handoff
SWAP_HANDOFF = views views-check views-check-bad views-doc crossings crossings-bad
swap-handoff:
	@mkdir -p $(FLOW_ROOT)/doc/release_1_1
	@passed=0; failed=0; \
	for step in $(SWAP_HANDOFF); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SWAP_VIEWS) $(SWAP_CROSSINGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "hand-off of the ECO: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: swap-signoff swap-own swap-xprop-sim swap-handoff

# Pictures of the ECO: the whole placement and the register file's fence, new cells in red
SWAP_WINDOW = 33 0 70 21
swap-image:
	openroad -python -exit -no_init $(FLOW_ROOT)/scripts/place_dump.py --odb $(SWAP_RESULTS)/6_final.odb \
	  --new-from $(SWAP_START) --out $(SWAP_WORK)/boxes.txt > $(SWAP_LOGS)/image.log 2>&1
	klayout -b -r $(FLOW_ROOT)/scripts/place_image.py -rd boxes=$(SWAP_WORK)/boxes.txt \
	  -rd image=$(SWAP_WORK)/layout.png -rd width=600 >> $(SWAP_LOGS)/image.log 2>&1
	klayout -b -r $(FLOW_ROOT)/scripts/place_image.py -rd boxes=$(SWAP_WORK)/boxes.txt \
	  -rd image=$(SWAP_WORK)/fence.png -rd width=700 -rd window='$(SWAP_WINDOW)' >> $(SWAP_LOGS)/image.log 2>&1
.PHONY: swap-image
