# Physical flow targets, included from the top-level Makefile

FLOW_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
# Placement, the tree and routing give the same database only at the same thread count, so CI and
# make signoff both run at eight.
override FLOW_CORES := 8
FLOW_VARIANT ?= base
FLOW_PYTHON ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sardoal_dpd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sardoal_dpd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sardoal_dpd/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/sardoal_dpd/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 has no
# scan twin, and the scan flops stay free for the resizer.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place place-check place-check-bad place-timing place-image flow-clean

synth:
	$(FLOW_MAKE) synth

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

# Floorplan and placement rules on the placed database
FLOW_CHECK = openroad -python -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.py \
  --odb $(FLOW_RESULTS)/3_place.odb \
  --plan $(FLOW_OBJECTS)/sardoal_floorplan.json \
  --chains $(FLOW_RESULTS)/scan_chains.txt

place-check:
	$(FLOW_CHECK) --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(FLOW_REPORTS)/check_floorplan.txt; exit $$status

# The check must refuse a configuration that breaks one of its rules.
place-check-bad:
	if $(FLOW_CHECK) --config $(FLOW_ROOT)/tests/cases/flow_bad_layers.mk \
	  > $(FLOW_REPORTS)/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed a bad configuration"; exit 1; fi
	grep '^FAIL routing layers' $(FLOW_REPORTS)/check_floorplan_bad.txt

# Worst slack per clock after placement
place-timing:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing

# Placement picture for review
IMAGE_STAGE ?= 3_place
place-image:
	openroad -python -exit -no_init $(FLOW_ROOT)/scripts/place_dump.py --odb $(FLOW_RESULTS)/$(IMAGE_STAGE).odb \
	  --out $(FLOW_WORK)/$(IMAGE_STAGE)_boxes.txt > $(FLOW_LOGS)/place_image.log 2>&1
	klayout -b -r $(FLOW_ROOT)/scripts/place_image.py -rd boxes=$(FLOW_WORK)/$(IMAGE_STAGE)_boxes.txt \
	  -rd image=$(FLOW_WORK)/$(IMAGE_STAGE).png -rd width=800 >> $(FLOW_LOGS)/place_image.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)

# Stages after placement. Each restarts from the saved database of the stage before it.
.PHONY: cts grt route finish
# The tree step and global routing load the slow corner alone, and hold is repaired between them
# with the fast corner alone: with both loaded, a generated clock's latency mixes them, which
# misleads the balancing and the hold repair.
# The hold step rewrites 4_cts.odb once for each new tree.
cts: place
	$(FLOW_MAKE) cts CORNERS=slow
	if [ ! -f $(FLOW_RESULTS)/4_2_hold_fast.done ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(FLOW_RESULTS)/4_2_hold_fast.done ]; then \
	  $(FLOW_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_ROOT)/flow/hooks/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_fast && \
	  touch $(FLOW_RESULTS)/4_2_hold_fast.done; fi
grt: cts
	$(FLOW_MAKE) grt CORNERS=slow
route: grt
	$(FLOW_MAKE) route CORNERS=slow
finish: route
	$(FLOW_MAKE) finish

# Picture of the final layout from the GDS
layout-image:
	klayout -b -r $(FLOW_ROOT)/scripts/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd image=$(FLOW_WORK)/layout.png -rd width=600 > $(FLOW_LOGS)/layout_image.log 2>&1
