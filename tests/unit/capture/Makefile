# Unit bench of dpd_capture, dpd_capture_port and dpd_obs_fifo
ROOT   := $(abspath ../../..)
BUILD  ?= /var/cache/sardoal/capture/unit
RTL    := $(addprefix $(ROOT)/rtl/,dpd_capture.sv dpd_basis.sv dpd_capture_port.sv dpd_capture_ram.sv \
          dpd_obs_fifo.sv dpd_sync.sv) $(ROOT)/rtl/macros/fakeram_256x64.v
BENCH  := capture_tb.sv
VFLAGS := --binary --timing -j 2 --top-module capture_tb -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
CASES3 := gated continuous short_rows underflow overflow
CASES4 := taps4

.PHONY: run cases clean

run: $(BUILD)/taps3/Vcapture_tb $(BUILD)/taps4/Vcapture_tb
	@rm -f $(BUILD)/run.log
	@for c in $(CASES3); do $(BUILD)/taps3/Vcapture_tb +verilator+error+limit+100 +case=$$c +cases=$(CURDIR)/cases >> $(BUILD)/run.log; done
	@for c in $(CASES4); do $(BUILD)/taps4/Vcapture_tb +verilator+error+limit+100 +case=$$c +cases=$(CURDIR)/cases >> $(BUILD)/run.log; done
	@grep -E "^case|CAPTURE UNIT|Error|rows taken|first popped|capture ended" $(BUILD)/run.log
	@test $$(grep -c "CAPTURE UNIT PASS" $(BUILD)/run.log) -eq 6

cases:
	python3 make_cases.py

$(BUILD)/taps%/Vcapture_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/taps$*
	verilator $(VFLAGS) -GTAPS=$* -Mdir $(BUILD)/taps$* $(BENCH) $(RTL)

clean:
	rm -rf $(BUILD)

# FIFO occupancy during captures over 12 clk_obs phases at 0, +-100 and +-1000 ppm. The bad run
# pops from four words, one later than the capture unit, and must see the write side full.
MARGIN_PHASES := 0 157 314 471 628 785 942 1099 1256 1413 1570 1727
MARGIN_PPM    := 0 100 -100 1000 -1000

.PHONY: margin margin-bad

$(BUILD)/margin/Vfifo_margin_tb: $(ROOT)/rtl/dpd_obs_fifo.sv $(ROOT)/rtl/dpd_sync.sv fifo_margin_tb.sv
	mkdir -p $(BUILD)/margin
	verilator --binary --timing -j 2 --top-module fifo_margin_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(BUILD)/margin fifo_margin_tb.sv $(ROOT)/rtl/dpd_obs_fifo.sv $(ROOT)/rtl/dpd_sync.sv > $(BUILD)/margin/build.log

margin: $(BUILD)/margin/Vfifo_margin_tb
	@rm -f $(BUILD)/margin/run.log
	@for ppm in $(MARGIN_PPM); do for phase in $(MARGIN_PHASES); do \
	  $< +phase_ps=$$phase +ppm=$$ppm >> $(BUILD)/margin/run.log; done; done
	@grep -h "write side" $(BUILD)/margin/run.log | sed 's/^phase.*: //' | sort | uniq -c
	@test $$(grep -c "FIFO MARGIN PASS" $(BUILD)/margin/run.log) -eq 60

margin-bad: $(BUILD)/margin/Vfifo_margin_tb
	@rm -f $(BUILD)/margin/bad.log
	@for phase in $(MARGIN_PHASES); do $< +phase_ps=$$phase +start=4 >> $(BUILD)/margin/bad.log; done
	@grep -h "write side" $(BUILD)/margin/bad.log | sed 's/^phase.*: //' | sort | uniq -c
	@grep -q "FIFO MARGIN FAIL" $(BUILD)/margin/bad.log
