# Crossing table of the routed block (doc/crossings.rst), included from the Makefile

# The database that sign-off judges, as sign-off exported it, and sign-off's own extraction of it at
# each corner. The export names every net as the extraction does; the flow's file escapes a '/'
# inside a flat name, which leaves the passthrough clock trees without wires.
CROSS_ODB ?= $(BUILD)/signoff/eco/layout/final.odb
CROSS_SPEF_SS ?= $(BUILD)/signoff/eco/parasitics/SS.spef
CROSS_SPEF_FF ?= $(BUILD)/signoff/eco/parasitics/FF.spef
CROSS_SDC ?= $(FLOW_ROOT)/flow/sdc/func.sdc
CROSS_SHIFT_SDC ?= $(FLOW_ROOT)/flow/sdc/shift.sdc
CROSS_DOC ?= $(FLOW_ROOT)/doc/crossings.rst
CROSS_WORK ?= $(BUILD)/crossings
CROSS_BAD_WORK ?= $(CROSS_WORK)/bad
CROSS_THREADS ?= 2
CROSS_TARGET ?= crossings

CROSS_LIBERTY_SS = $(CHECK_LIBS_slow)
CROSS_LIBERTY_FF = $(CHECK_LIBS_fast)

# One openroad session per corner: (corner, work folder, SDC, SPEF)
cross_session = mkdir -p $(2); \
  CROSS_CORNER=$(1) \
  CROSS_LIBERTY='$(CROSS_LIBERTY_$(1))' \
  CROSS_ODB=$(CROSS_ODB) \
  CROSS_SPEF=$(4) \
  CROSS_SDC=$(3) \
  CROSS_RESULT=$(2)/crossings_$(1).tsv \
  CROSS_PAIRS=$(2)/pairs_$(1).tsv \
  openroad -exit -no_init -no_splash -threads $(CROSS_THREADS) $(FLOW_ROOT)/scripts/crossing_table.tcl \
  > $(2)/crossings_$(1).log 2>&1

cross_lines = grep -E '^(PASS|FAIL|INFO|crossing_table)' $(1)/crossings_$(2).log

cross_document = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/crossing_table.py \
  --result SS=$(1)/crossings_SS.tsv --result FF=$(1)/crossings_FF.tsv \
  --shift-sdc $(CROSS_SHIFT_SDC) --root $(FLOW_ROOT) --target $(CROSS_TARGET) --out $(2)

.PHONY: crossings crossings-bad

# Both corners, then the document
crossings:
	@$(call cross_session,SS,$(CROSS_WORK),$(CROSS_SDC),$(CROSS_SPEF_SS)); ss=$$?; $(call cross_lines,$(CROSS_WORK),SS); \
	$(call cross_session,FF,$(CROSS_WORK),$(CROSS_SDC),$(CROSS_SPEF_FF)); ff=$$?; $(call cross_lines,$(CROSS_WORK),FF); \
	test $$ss -eq 0 -a $$ff -eq 0
	@$(call cross_document,$(CROSS_WORK),$(CROSS_DOC))

# The table must refuse constraints without clk_div4, a missing SPEF and a result with a broken line.
crossings-bad:
	@if $(call cross_session,SS,$(CROSS_BAD_WORK),$(FLOW_ROOT)/tests/cases/crossing_no_div4.sdc,$(CROSS_SPEF_SS)); then \
	  echo "crossing_table passed constraints without clk_div4"; exit 1; fi
	@$(call cross_lines,$(CROSS_BAD_WORK),SS) | grep -E '^FAIL SS group clk_(root|div2|div4) -> clk_(root|div2|div4): clock clk_div4 not defined'
	@test `$(call cross_lines,$(CROSS_BAD_WORK),SS) | grep -cE '^FAIL SS group [a-z0-9_]+ -> [a-z0-9_]+: clock clk_div4 not defined'` -eq 4
	@if $(call cross_lines,$(CROSS_BAD_WORK),SS) | grep -E '^FAIL SS (inputs|reading the design):'; then \
	  echo "crossing_table failed before it reached the groups"; exit 1; fi
	@if $(call cross_session,FF,$(CROSS_BAD_WORK),$(CROSS_SDC),$(CROSS_BAD_WORK)/missing.spef); then \
	  echo "crossing_table passed a missing SPEF"; exit 1; fi
	@$(call cross_lines,$(CROSS_BAD_WORK),FF) | grep '^FAIL FF inputs: CROSS_SPEF'
	@rm -f $(CROSS_BAD_WORK)/crossings_FF.tsv
	@cp $(FLOW_ROOT)/tests/cases/crossing_broken.tsv $(CROSS_BAD_WORK)/crossings_SS.tsv
	@cp $(FLOW_ROOT)/tests/cases/crossing_broken.tsv $(CROSS_BAD_WORK)/crossings_FF.tsv
	@if $(call cross_document,$(CROSS_BAD_WORK),$(CROSS_BAD_WORK)/crossings.rst) > $(CROSS_BAD_WORK)/document.log 2>&1; then \
	  echo "crossing_table.py passed a broken result"; exit 1; fi
	@grep '^FAIL SS result: line 3: unparsed' $(CROSS_BAD_WORK)/document.log
