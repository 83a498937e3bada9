# Sardoal-DPD 1.2 GHz speed grade: limits from the specification
# Function, outline, macros and every other limit as release 1.1; the functional clocks are 1.2 GHz at the
# root, and the port budgets keep the same share of each period as the 1.0625 GHz grade.

kind = "block"
kit = "asap7"

# Ceiling on the planned size, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power added for the IR-drop analysis: the 1.0625 GHz grade's 2.5, 2.0 and 0.6 mW, scaled by the
# clock ratio 1.2 / 1.0625, since each macro is read every cycle of its clock
[power]
macro_mw.fakeregfile_64x64 = 2.83
macro_mw.fakeram_256x64 = 2.26
macro_mw.fakeram7_128x64 = 0.68

# Bound on the asynchronous crossings and reset inputs: one clk_root period
[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = ["clk_root"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_div2", "axi_aclk"]
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.333333
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = ["clk_obs"]
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.05]

# Scan shift and scan capture, every register on clk_scan
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge (400 and 500 ps of 941.176 ps in the 1.0625 GHz grade)
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_pct = [0.0, 42.5]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_pct = [0.0, 53.13]

# East edge (470 and 500 ps of 941.176 ps)
[[timing.port]]
name = ["dac_out_*"]
modes = ["func"]
output_pct = [0.0, 49.94]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_pct = [0.0, 53.13]

# North edge (750 ps of 1882.353 ps)
[[timing.port]]
name = ["obs_in_*"]
modes = ["func"]
input_pct = [0.0, 39.85]

# South edge, timed from the forwarded axi_aclk at its pin (850 ps of 1882.353 ps)
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_pct = [0.0, 45.16]
output_pct = [0.0, 45.16]

# Test interface, static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Test interface in scan shift and scan capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Boundary drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench's workload, in cycles as in the 1.0625 GHz grade
[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_engine_cycles_per_row"
max = 240

[[goal]]
figure = "bench_forward_latency_cycles"
max = 14

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# Outline of release 1.0 and 1.1, so that the grade is a drop-in: 149.688 by 207.9 um
[[goal]]
figure = "die_area_um2"
min = 31119
max = 31121
