# Sardoal-DPD limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on the planned size, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power added for the IR-drop analysis
[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 0.6

# Bound on the asynchronous crossings and reset inputs
[timing]
max_delay_ns = 0.941

# Functional clocks
[[timing.clock]]
name = ["clk_root"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["clk_div2", "axi_aclk"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.008, 0.11294]

[[timing.clock]]
name = ["clk_obs"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.05647]

# Scan shift, every register on clk_scan
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# East edge
[[timing.port]]
name = ["dac_out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# North edge
[[timing.port]]
name = ["obs_in_*"]
modes = ["func"]
input_ns = [0.0, 0.750]

# South edge, timed from the forwarded axi_aclk at its pin
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Test interface, static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Test interface in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Boundary drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench's workload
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

# Outline fixed at RTL freeze: 52% utilization at start, 1.4 tall by 1 wide
[[goal]]
figure = "die_area_um2"
min = 31119
max = 31121
