# Sardoal-DPD build: benches, flow, sign-off and hand-off views

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(ROOT)/build
SIGNOFF_CONFIG := signoff/sardoal_dpd.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/checks.mk
include flow/sims.mk
include flow/views.mk
include flow/eco.mk

.PHONY: all ci unit bench function early

all: place

# Unit benches
unit:
	$(MAKE) -C tests/unit/actuator run BUILD=$(BUILD)/unit/actuator
	$(MAKE) -C tests/unit/capture run BUILD=$(BUILD)/unit/capture
	$(MAKE) -C tests/unit/control run BUILD=$(BUILD)/unit/control
	BUILD_DIR=$(BUILD)/unit/engine sh tests/unit/engine/run.sh

# Top-level bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench, coverage and mutants as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# Continuous integration: each step runs, and the summary line counts them
# The scan shift simulation runs on the placed database in CI; the routed netlist is for make signoff.
CI_STEPS = function unit xprop-sim xprop-sim-bad place place-check place-check-bad early scan-sim-place scan-sim-place-bad

scan-sim-place:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_RESULTS)/3_place.odb SIMS_WORK=$(BUILD)/sims/place
scan-sim-place-bad:
	$(MAKE) --no-print-directory scan-sim-bad NETLIST=$(FLOW_RESULTS)/3_place.odb SIMS_WORK=$(BUILD)/sims/place

.PHONY: scan-sim-place scan-sim-place-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
