# Sardoal-DPD build: benches, flow, sign-off and hand-off views

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(ROOT)/build
SIGNOFF_CONFIG := signoff/sardoal_dpd.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/checks.mk
include flow/sims.mk
include flow/views.mk
include flow/models.mk
include flow/eco.mk
include flow/swap_irq.mk
include flow/grade_trial.mk
include flow/grade_1200.mk
include flow/release_1_4.mk
include flow/grade_assert.mk
include flow/grade_own.mk
include flow/grade_handoff.mk
include flow/capture_timing.mk
include flow/grade_study.mk
include flow/crossings.mk
include flow/signoff.mk

.PHONY: all ci unit bench swap-bench grade-bench function early

all: place

# Unit benches
unit:
	$(MAKE) -C tests/unit/actuator run BUILD=$(BUILD)/unit/actuator
	$(MAKE) -C tests/unit/capture run BUILD=$(BUILD)/unit/capture
	$(MAKE) -C tests/unit/control run BUILD=$(BUILD)/unit/control
	BUILD_DIR=$(BUILD)/unit/engine sh tests/unit/engine/run.sh

# Unit benches of the capture unit, with the alignment filter's cases, and the FIFO margin on release
# 1.4's patched copy
r14-unit: r14-src
	$(MAKE) -C $(BUILD)/release_1_4/src/tests/unit/capture run margin margin-bad ROOT=$(BUILD)/release_1_4/src 	  BUILD=$(BUILD)/unit/release_1_4
.PHONY: r14-unit

# Top-level bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench of release 1.1 on the patched copy
swap-bench: swap-src
	signoff run $(SWAP_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/swap_bench

# Bench of the 1.2 GHz grade on its sources at the grade's periods (make r14-bench: release 1.4's)
grade-bench: $(GRADE_SOURCES)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(GRADE_BENCH_OUT)

# Bench, coverage and mutants as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# Continuous integration: two lanes side by side, the flow through placement with the checks on
# its database, and the function checks and simulations on the RTL. Each step runs, and the
# summary line counts them.
# The scan shift simulation runs on the placed database in CI; the routed netlist is for make signoff.
CI_FLOW_STEPS = place place-check place-check-bad early scan-sim-place scan-sim-place-bad
CI_RTL_STEPS = function swap-bench r14-bench r14-unit r14-assert-bad grade-bench grade-assert-bad grade-period-bad grade-held-bad grade-booth-bad unit xprop-sim xprop-sim-bad formal-tap formal-tap-bad
CI_LOG = $(BUILD)/ci
# The function lane shares the machine with the eight placement threads.
CI_SIGNOFF_CORES = 6

scan-sim-place:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_RESULTS)/3_place.odb SIMS_WORK=$(BUILD)/sims/place
scan-sim-place-bad:
	$(MAKE) --no-print-directory scan-sim-bad NETLIST=$(FLOW_RESULTS)/3_place.odb SIMS_WORK=$(BUILD)/sims/place

.PHONY: scan-sim-place scan-sim-place-bad
ci-lane:
	@for step in $(STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "=== $$step passed"; else echo "=== $$step FAILED"; fi; \
	done

ci:
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory ci-lane STEPS="$(CI_FLOW_STEPS)" 2>&1 | tee $(CI_LOG)/flow.log | sed -u 's/^/[flow] /' & \
	$(MAKE) --no-print-directory ci-lane STEPS="$(CI_RTL_STEPS)" SIGNOFF_CORES=$(CI_SIGNOFF_CORES) 2>&1 \
	  | tee $(CI_LOG)/rtl.log | sed -u 's/^/[rtl] /' & \
	wait; \
	passed=`cat $(CI_LOG)/flow.log $(CI_LOG)/rtl.log | grep -c '^=== .* passed$$'`; \
	failed=`cat $(CI_LOG)/flow.log $(CI_LOG)/rtl.log | grep -c '^=== .* FAILED$$'`; \
	grep -h '^=== .* FAILED$$' $(CI_LOG)/flow.log $(CI_LOG)/rtl.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$((passed + failed)) -eq $(words $(CI_FLOW_STEPS) $(CI_RTL_STEPS))

.PHONY: ci-lane
