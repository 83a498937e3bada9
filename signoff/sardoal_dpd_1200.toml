include = "signoff/sardoal_dpd_1200.limits.toml"
design = "grade_1200/design.json"
patience = 4

# The 1.2 GHz grade: release 1.4's function with the grade's RTL change, built by make grade-gds
# into build/grade_1200. -D variant=NAME judges another variant of the grade's flow, such as the
# ECO of the routed database.
[vars]
variant = "grade_1200"

[files]
synth = "build/grade_1200/flow/results/asap7/sardoal_dpd/grade_1200/1_2_yosys.v"
odb = "build/grade_1200/flow/results/asap7/sardoal_dpd/$variant/6_final.odb"
gds = "build/grade_1200/flow/results/asap7/sardoal_dpd/$variant/6_final.gds"

# The grade is a drop-in for release 1.1, so the SoC sees the same outline, ports and pins.
[frozen]
start = "build/flow/results/asap7/sardoal_dpd/swap_irq/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "the 1.2 GHz grade replaces release 1.1 in the SoC without a change to its floorplan, so its ports, pins, pin order and outline are release 1.1's; cells and wires are its own"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
vars = { SARDOAL_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
vars = { SARDOAL_GRADE = "1200" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
vars = { SARDOAL_GRADE = "1200" }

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
from = ["u_obs_fifo.rd_gray"]
reason = "the read side's Gray count of pops into clk_obs through dpd_sync; it moves by single steps only"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.wr_gray"]
gated_by = ["u_clocks.div2_rst_n", "u_clocks.u_fifo_reset_sync.u_sync_stage2"]
reason = "Gray write pointer into the read side through dpd_sync, cleared by the read side's reset (the clk_div2 reset and the FIFO reset synchronizer); one step at a push, and the write side's binary pointer, which also feeds its full test, is a register of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.overflow_toggle"]
gated_by = ["u_clocks.div2_rst_n", "u_clocks.u_fifo_reset_sync.u_sync_stage2"]
reason = "overflow toggle into the read side through dpd_sync, cleared by the read side's reset (the clk_div2 reset and the FIFO reset synchronizer)"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.flush_toggle"]
reason = "flush request toggle from the read side into clk_obs through dpd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.flush_done_toggle"]
gated_by = ["u_clocks.div2_rst_n", "u_clocks.u_fifo_reset_sync.u_sync_stage2"]
reason = "flush-done toggle from the write side into clk_div2 through dpd_sync, cleared by the read side's reset (the clk_div2 reset and the FIFO reset synchronizer)"

[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.flush_point"]
reason = "4-bit binary flush point, loaded by the write side one clk_obs cycle before it toggles flush_done_toggle and held until the next flush; the read side reads it only at the flush-done event, two or more of its cycles after the load"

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

# Targets of the grade beyond its limits: the period and crossing bound of the grade, and the
# engine's row rate and forward latency of release 1.1, which the grade's RTL change keeps
[[goal]]
figure = "period_ns"
max = 0.833333

[[goal]]
figure = "max_delays_ns"
max = 0.833

[[goal]]
figure = "bench_engine_cycles_per_row"
max = 224

[[goal]]
figure = "bench_forward_latency_cycles"
min = 13
max = 13
