# Scan shift simulation on the netlist and four-state reset simulation on the RTL

SIMS_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
SIMS_WORK ?= $(SIMS_ROOT)/build/sims
SIMS_RESULTS ?= $(SIMS_ROOT)/build/flow/results/asap7/sardoal_dpd/$(or $(FLOW_VARIANT),base)

# NETLIST may also name a flow database (.odb), which is written out as a netlist first.
NETLIST ?= $(SIMS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SIMS_RESULTS)/scan_chains.txt

# The corrupted description swaps two neighbours in one chain and drops the last register of another.
SCAN_BAD_SWAP = 2
SCAN_BAD_DROP = 5

XPROP_BAD_CASE = $(SIMS_ROOT)/tests/cases/xprop_dpd_regs.sv

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad

scan-sim:
	mkdir -p $(SIMS_WORK)/scan
	$(SIMS_ROOT)/tests/scan/run.sh $(NETLIST) $(SCAN_CHAINS) $(SIMS_WORK)/scan

# The bench must find both faults and pass every other chain.
scan-sim-bad:
	mkdir -p $(SIMS_WORK)/scan_bad
	python3 $(SIMS_ROOT)/tests/scan/scan_chains.py corrupt --chains $(SCAN_CHAINS) \
	  --out $(SIMS_WORK)/scan_bad/scan_chains_bad.txt --swap-chain $(SCAN_BAD_SWAP) --drop-chain $(SCAN_BAD_DROP)
	if $(SIMS_ROOT)/tests/scan/run.sh $(NETLIST) $(SIMS_WORK)/scan_bad/scan_chains_bad.txt \
	  $(SIMS_WORK)/scan_bad --keep-going > $(SIMS_WORK)/scan_bad/run.log 2>&1; then \
	  echo "scan shift passed a corrupted chain description"; exit 1; fi
	grep '^chain ' $(SIMS_WORK)/scan_bad/run.log | grep -E ' (ok|FAIL)$$'
	grep -Eq '^chain $(SCAN_BAD_SWAP) .* register errors [1-9][0-9]* FAIL$$' $(SIMS_WORK)/scan_bad/run.log
	grep -Eq '^chain $(SCAN_BAD_DROP) .* errors [1-9][0-9]* .* FAIL$$' $(SIMS_WORK)/scan_bad/run.log
	test $$(grep -c '^chain [0-9] .* FAIL$$' $(SIMS_WORK)/scan_bad/run.log) -eq 2
	@echo "scan shift: both faults found"

xprop-sim:
	$(SIMS_ROOT)/tests/xprop/run.sh $(SIMS_WORK)/xprop

# The copy of dpd_regs leaves bvalid_reg without reset, which must show as unknown axi_bvalid.
xprop-sim-bad:
	mkdir -p $(SIMS_WORK)/xprop_bad
	if $(SIMS_ROOT)/tests/xprop/run.sh $(SIMS_WORK)/xprop_bad $(XPROP_BAD_CASE) \
	  > $(SIMS_WORK)/xprop_bad/run.log 2>&1; then \
	  echo "xprop passed an RTL copy with a missing reset"; exit 1; fi
	grep -E '^(axi_bvalid|xprop FAIL)' $(SIMS_WORK)/xprop_bad/run.log
	grep -Eq '^axi_bvalid .* unknown +[1-9][0-9]* .*FAIL$$' $(SIMS_WORK)/xprop_bad/run.log
	test $$(grep -c ' FAIL$$' $(SIMS_WORK)/xprop_bad/run.log) -eq 1

# Proof that the tap mutant left by the mutant run (bit 0 of the interpolation sum stuck at 0) is
# equivalent, and its failure on a mutation that changes the gain
FORMAL_WORK ?= $(SIMS_ROOT)/build/formal
.PHONY: formal-tap formal-tap-bad
formal-tap:
	$(SIMS_ROOT)/tests/formal/run.sh $(FORMAL_WORK)/tap $(SIMS_ROOT)/tests/formal/tap_sum_bit0_stuck0.sed

# Carry bit 0 stuck at 1 changes the gain, so the proof must end with unproven signals and not with an error.
formal-tap-bad:
	mkdir -p $(FORMAL_WORK)/tap_bad
	status=0; $(SIMS_ROOT)/tests/formal/run.sh $(FORMAL_WORK)/tap_bad $(SIMS_ROOT)/tests/cases/formal_tap_carry_bit0_stuck1.sed \
	  > $(FORMAL_WORK)/tap_bad/run.log 2>&1 || status=$$?; \
	cat $(FORMAL_WORK)/tap_bad/run.log; test $$status -eq 1
	grep -Eq '^formal FAIL: [1-9][0-9]* unproven' $(FORMAL_WORK)/tap_bad/run.log
