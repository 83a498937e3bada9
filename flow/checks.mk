# Own clock and layout checks on the database after the clock tree, included from the Makefile

# Database and parasitics: the routed design by default. CHECK_STAGE=4_cts runs on the clock tree
# database, with parasitics estimated from placement.
CHECK_STAGE ?= 6_final
CHECK_ODB ?= $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(FLOW_RESULTS)/6_final.spef)
CHECK_SDC ?= $(FLOW_ROOT)/flow/sdc/func.sdc
CHECK_PLAN ?= $(FLOW_OBJECTS)/sardoal_floorplan.json
CHECK_THREADS ?= 2

# Liberty for each corner: the platform's NLDM files for the three threshold voltages that
# config.mk's ASAP7_USE_VT selects. The macros have a typical view only, which serves both corners.
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VTS = L R SL
check_libs = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_128x64,$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_LIBS_slow = $(call check_libs,SS)
CHECK_LIBS_fast = $(call check_libs,FF)

# One openroad session per corner: (corner, report stem, extra settings)
clock_session = mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS); \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  CLOCK_CORNER=$(1) \
  CLOCK_LIBERTY='$(CHECK_LIBS_$(1))' \
  CLOCK_ODB=$(CHECK_ODB) \
  CLOCK_SPEF=$(or $(CHECK_SPEF_$(1)),$(CHECK_SPEF)) \
  CLOCK_SDC=$(CHECK_SDC) \
  CLOCK_RC=$(FLOW_ROOT)/flow/hooks/layer_rc.tcl \
  CLOCK_REPORT=$(FLOW_REPORTS)/$(2)_$(1).txt \
  $(3) \
  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) $(FLOW_ROOT)/scripts/clock_report.tcl \
  > $(FLOW_LOGS)/$(2)_$(1).log 2>&1

clock_lines = grep -E '^(PASS|FAIL|INFO|clock_report)' $(FLOW_LOGS)/$(1)_$(2).log

layout_check = mkdir -p $(FLOW_REPORTS); \
  openroad -python -exit -no_init $(FLOW_ROOT)/scripts/check_layout.py --odb $(1) --plan $(CHECK_PLAN)

.PHONY: clock-check clock-check-bad layout-check layout-check-bad

# Insertion delay and skew at the slow and the fast corner
clock-check:
	@$(call clock_session,slow,clock); slow=$$?; $(call clock_lines,clock,slow); \
	$(call clock_session,fast,clock); fast=$$?; $(call clock_lines,clock,fast); \
	test $$slow -eq 0 -a $$fast -eq 0

# The clock check must refuse limits below the measured tree, and parasitics that can't be read.
clock-check-bad:
	@if $(call clock_session,slow,clock_bad,CLOCK_LIMITS=$(FLOW_ROOT)/tests/cases/check_clock_tight.limits); then \
	  echo "clock_report passed limits below the measured tree"; exit 1; fi
	@$(call clock_lines,clock_bad,slow) | grep -E '^FAIL slow (insertion clk_root|skew clk_root|crossing clk_root-clk_div2):'
	@test `$(call clock_lines,clock_bad,slow) | grep -cE '^FAIL slow (insertion clk_root|skew clk_root|crossing clk_root-clk_div2):'` -eq 3
	@if $(call clock_session,slow,clock_missing,CLOCK_SPEF=$(FLOW_RESULTS)/missing.spef); then \
	  echo "clock_report passed a missing SPEF"; exit 1; fi
	@$(call clock_lines,clock_missing,slow) | grep '^FAIL slow inputs: CLOCK_SPEF'

# Hold-buffer area, SLVT share and utilization
layout-check:
	@$(call layout_check,$(CHECK_ODB)) > $(FLOW_REPORTS)/check_layout.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|check_layout)' $(FLOW_REPORTS)/check_layout.txt; exit $$status

# The layout check must refuse shares above tight limits, and a database that does not exist.
layout-check-bad:
	@if $(call layout_check,$(CHECK_ODB)) --limits $(FLOW_ROOT)/tests/cases/check_layout_tight.limits \
	  > $(FLOW_REPORTS)/check_layout_bad.txt 2>&1; then \
	  echo "check_layout passed limits below the measured shares"; exit 1; fi
	@grep -E '^FAIL (hold buffer area|SLVT share):' $(FLOW_REPORTS)/check_layout_bad.txt
	@test `grep -cE '^FAIL (hold buffer area|SLVT share):' $(FLOW_REPORTS)/check_layout_bad.txt` -eq 2
	@if $(call layout_check,$(FLOW_RESULTS)/missing.odb) > $(FLOW_REPORTS)/check_layout_missing.txt 2>&1; then \
	  echo "check_layout passed a missing database"; exit 1; fi
	@grep '^FAIL inputs:' $(FLOW_REPORTS)/check_layout_missing.txt
