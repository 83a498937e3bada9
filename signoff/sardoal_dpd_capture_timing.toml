include = "signoff/sardoal_dpd.limits.toml"
design = "eco/swap_irq/design.json"
patience = 4

# Release 1.2: scan capture timed, with the port models of the hand-off. Capture meets setup and
# hold at every corner on release 1.1's routed database as it stands, so the database, the RTL
# and the bench are release 1.1's (the patched copies that make swap-src writes), and files.synth
# is their synthesis.
[files]
synth = "build/flow/results/asap7/sardoal_dpd/swap_irq/1_2_yosys.v"
odb = "build/flow/results/asap7/sardoal_dpd/swap_irq/6_final.odb"
gds = "build/flow/results/asap7/sardoal_dpd/swap_irq/6_final.gds"

# No [frozen] table: the database is release 1.1's own file, and sign-off refuses a start that is
# the final layout itself ("frozen.start is the final layout itself").

# Scan capture, every register on clk_scan, with the limits of scan shift (Sardoal-DPD
# specification, section Levels and modes)
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Targets: release 1.1's figures (its sign-off report in clean3) held in func and shift at every
# corner, and capture met at every corner.
# Slacks and bench figures may not get worse, areas and the outline not grow; power, wire length,
# cell area and cell counts stay within the record's 2%.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.036344

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.233082

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.28132

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.032093

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.021898

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007522

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.035001

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.021898

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010115

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 5.164041

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 5.343913

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 5.43677

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_capture_SS_ns"
min = 0

[[goal]]
figure = "setup_slack_capture_TT_ns"
min = 0

[[goal]]
figure = "hold_slack_capture_TT_ns"
min = 0

[[goal]]
figure = "setup_slack_capture_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0

[[goal]]
figure = "period_ns"
max = 0.941176

[[goal]]
figure = "max_delays_ns"
max = 0.941

[[goal]]
figure = "die_area_um2"
max = 31120.1352

[[goal]]
figure = "core_area_um2"
max = 29594.01744

[[goal]]
figure = "cell_area_um2"
max = 13915.7

[[goal]]
figure = "power_mw"
max = 50.57

[[goal]]
figure = "wire_length_um"
max = 523827

[[goal]]
figure = "synth_cells"
max = 110454

[[goal]]
figure = "bench_engine_cycles_per_row"
max = 224

[[goal]]
figure = "bench_forward_latency_cycles"
min = 13
max = 13

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# Macros with our own behavioural models, since the kit's have other pins or none
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's own scripts"

[power]
mode = "func"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["obs_in_data[0]", "obs_in_data[1]", "obs_in_data[2]", "obs_in_data[3]", "obs_in_data[4]", "obs_in_data[5]", "obs_in_data[6]", "obs_in_data[24]", "obs_in_data[25]", "obs_in_data[26]", "obs_in_data[27]", "obs_in_data[28]", "obs_in_data[29]", "obs_in_data[30]"]
reason = "each 24-bit observation part is rounded to 16 bits by adding 2^7 and dropping 8 bits, so its bits 6 to 0 never reach the result"

# Observation crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.rd_gray", "u_obs_fifo.rd_binary[3]"]
reason = "Gray read pointer into clk_obs through dpd_sync; its top bit equals the binary pointer's, so synthesis keeps one register for both, named rd_binary[3]"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.wr_gray", "u_obs_fifo.wr_binary[3]"]
gated_by = ["u_clocks.div2_rst_n", "u_clocks.u_fifo_reset_sync.u_sync_stage2"]
reason = "Gray write pointer into the read side through dpd_sync, cleared by the read side's reset (the clk_div2 reset and the FIFO reset synchronizer); its top bit equals the binary pointer's, so synthesis keeps one register for both, named wr_binary[3]"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.overflow_toggle"]
gated_by = ["u_clocks.div2_rst_n", "u_clocks.u_fifo_reset_sync.u_sync_stage2"]
reason = "overflow toggle into the read side through dpd_sync, cleared by the read side's reset (the clk_div2 reset and the FIFO reset synchronizer)"

[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.storage"]
reason = "FIFO words, read only at addresses below the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset into the reset synchronizers of clk_root, clk_obs and the FIFO read side"

[[crossing]]
scheme = "reset"
from = ["obs_rst_n"]
modes = ["func"]
reason = "observation reset into the reset synchronizers of clk_obs and the FIFO read side"
