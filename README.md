# Sardoal-DPD

Sardoal-DPD is the digital predistortion hard block of an E-band backhaul SoC, in ASAP7 at 1.0625 GHz. It multiplies each
transmit sample and two delayed copies by gains looked up by amplitude, captures the DAC and observation samples, fits 14
coefficients by QR-RLS on an on-block clk_div4 engine and refills its gain tables, and carries the demodulator's 256-bit
soft-bit bus through two register stages. The SoC places two copies of the block. The design is one flat level,
`sardoal_dpd`, with six SRAM macros (three gain tables, two capture buffers and the R-factor memory) and `TAPS = 3`.

![Routed design after the hold ECO, cells by unit](runs/layout_clean1.png)

The figures below come from the run clean1 (runs/clean1.rst): one `make signoff` from a clean checkout into an empty
build/, started at commit `360ddf0` (RTL frozen at `c793aae`). Before its sign-off stage read the configuration, the
checkout was brought to `9e566ab`, which changes only `signoff/sardoal_dpd.toml` (two crossing names, below). Its
verdict is `SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt, levels and faults are not applicable, and record was written rather than compared), and our own checks pass (8 of 8, each with its bad input).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Forward latency | at most 14 clk_root cycles | 13 | bench `workload` |
| Pass-through latency | exactly 2 | 2 | bench `workload` |
| Actuator throughput | 1 sample a cycle | 1.0 | bench `workload` |
| Engine rate | at most 240 clk_div4 cycles a row | 224 | bench `workload` |
| Coverage | 90% of lines and branches | 97.8% lines, 97.0% branches | signoff `coverage`, clean1 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20); the survivor is proved equivalent (`make formal-tap`) | signoff `mutants`, clean1 |
| Setup slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +35.7, +233.1, +281.3 ps | signoff `slack`, clean1 |
| Hold slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +31.3, +11.2, +0.6 ps | signoff `slack`, clean1 |
| Setup and hold slack, shift (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | setup +5,164 or more ps; hold +36.9, +18.2, +6.4 ps | signoff `slack`, clean1 |
| Worst slack of the paths through the macros (estimate, typical macro views) | at least 0 at SS and FF | SS not reported, FF not reported | none: neither clean1 nor the crossing table of clean4 gives these paths a slack of their own |
| Skew within each domain | at most 80 ps | SS 32.9 / 35.9 / 60.4 / 4.0 ps (clk_root, clk_div2, clk_div4, clk_obs); FF at most 48.1 | own `clock-check`, clean1 |
| Skew at crossing registers | at most 80 ps | SS 41.5 (clk_div2, 305 pairs), 43.0 (clk_div4, 654 pairs); FF 41.0, 44.1 | own `clock-check`, clean1 |
| Insertion delay | 350 ps clk_root, 420 ps divided | SS 315.0 / 330.3 / 333.2 ps; FF 191.0 / 207.7 / 210.8 | own `clock-check`, clean1 |
| Hold buffers | under 8% of cell area | 2.77% (5,184 buffers, 377.9 um2) | own `layout-check`, clean1 |
| SLVT share | at most 28% of cells | 2.31% (2,507 of 108,444) | own `layout-check`, clean1 |
| IR drop (estimate, typical macro views) | at most 3% | 2.24% VDD (15.7 mV), 2.20% VSS | signoff `ir`, clean1 |
| Routing | M2 to M7, no overflow, no DRC | overflow 0, 0 router violations, DRC and LVS clean | flow, signoff `routing`, `drc`, `lvs`, clean1 |
| Utilization at start | 52% | 52.4% of the frozen core at start, 54.9% routed (sign-off's measure) | floorplan check, signoff, clean1 |
| Outline | 1.4 tall by 1 wide, die 31,119 to 31,121 um2 | core 145.368 by 203.58 um (1.40), die 149.688 by 207.9 um (31,120.1 um2) | signoff `goals`, clean1 |
| Placed cells (estimate about 48,000) | size check: 1.5 times 96,000 synthesized | 108,444 routed; 99,058 synthesized without buffers | signoff `size`, clean1 |
| Power (estimate) | none | 49.6 mW at TT, 27.2 mW of it in the macros | signoff `power`, clean1 |

## What is closed and what is open

Closed in clean1: the RTL of every unit at full size, frozen at `c793aae` (doc/specification.rst, section RTL freeze);
the self-checking testbench (twelve runs), now with the coefficient window before a fit; and every check of the sign-off
run in both modes at SS, TT and FF, the rtl check included (8,263 of 8,420 registers proved, 157 on 64 random runs of
20,000 cycles without a difference). Our own checks pass on the same database: insertion, skew, hold-buffer and SLVT
targets, the scan shift simulation through all eight chains, the four-state reset simulation of the RTL in Icarus and the
proof of the surviving mutant, and each fails on its bad input. The hand-off steps ran in the same `make signoff`:
the views, their fresh-session check (worst setup and hold slack equal to sign-off's within 1 ps in both modes at SS and
FF, a difference of 0.000 ps in each), the Liberty arc table and the crossing table, each with its bad input. One
step failed there, views-check-bad, because its expected figure had been written for eco1's database (the check
itself refused both bad inputs); the fixed target and views-doc then ran on the same build at `6641fca` and pass
(runs/clean1.rst).

Open, each listed in `signoff/pending` or in `runs/`:
- `make signoff` started at `360ddf0` and read the sign-off configuration of `9e566ab`, pulled into the checkout before
  its sign-off stage, because the same run on the same database elsewhere had shown two merged pointer bits without a
  crossing entry (runs/clean1.rst); no other file changed
- hold at FF in mode `func` is +0.6 ps; sign-off allows it, and a top level that times the block flat should expect
  a few picoseconds less
- the worst setup path (+35.7 ps at SS) is the enable of the clk_div4 engine clock gate at the root, about 480 ps of
  logic behind `fit_due` plus the wire down from the engine
- the cell count is about twice the plan's 48,000-cell estimate (doc/design_review.rst, DR-18), and the engine takes
  224 cycles a row against the plan's budget of 200 (inside the limit of 240)
- the scan capture mode (scan_mode 1, scan_en 0) is timed by neither mode, and no TT views are delivered; release 1.2
  times capture and delivers TT views
- the Liberty models carry no arcs for the AXI4-Lite port, which the netlist, SPEF and SDC must time, and keep only the
  late clock-to-output, so hold at SoC registers behind the outputs reads 16 to 60 ps too good at SS; release 1.2's
  models correct both
- the 1.2 GHz grade, `sardoal_dpd_1200`, is signed off (`SIGNOFF PASS` with `--release`, run grade2) and released as
  1.3; what stays open about it is in the section 1.2 GHz grade below
- release 1.4 corrects the observation FIFO's flush and CONTROL.engine_reset at a refill end and aligns the reference
  to each observation sample to a fraction of a clk_root sample (the loop alignment filter), at both levels. Release
  1.4 is not signed off: it starts at 60.9% of the fixed core against the specification's 52% at the start, a miss
  listed in signoff/pending; a design with a miss standing there is not signed off, whatever the sign-off command's
  verdict. That verdict is `SIGNOFF PASS sardoal_dpd_1_4` on its 1.0625 GHz level (runs align1 and align2, with
  `--release`) and `SIGNOFF PASS sardoal_dpd_1200` on its 1.2 GHz grade (run align2); what stays open is in section
  Release 1.4

## Hand-off

`make views` writes the views of the database that sign-off judged (the routed block after the hold ECO) into
build/views. The integration notes (doc/integration.rst) say how to use them.

| View | File | Make target |
|---|---|---|
| Routed layout | `sardoal_dpd.gds` | `make views` |
| Abstract | `sardoal_dpd.lef` | `make views` |
| Port timing models, SS and FF (one corner a session) | `sardoal_dpd_ss.lib`, `sardoal_dpd_ff.lib` | `make views` |
| Gate netlist | `sardoal_dpd.v` | `make views` |
| Parasitics | `sardoal_dpd.spef` | `make views` |
| Stand-alone constraints of `func` and `shift` at SS and FF | `sardoal_dpd_{func,shift}_{ss,ff}.sdc` | `make views`, checked by `make views-check` |
| Liberty arcs against the block's own timing | doc/views.rst | `make views-doc` |
| Crossing table, SS and FF | doc/crossings.rst | `make crossings` |

## Release

Release 1.0 is the commit that brings this section (tag `v1.0`). Its design, flow, test and sign-off files equal those
of `6641fca`; they differ from `9e566ab`, where clean1's sign-off stage ran, only in the views-check bad input and the
run name of the views document. The figures above come from clean1, the `make signoff` from a clean checkout described
in runs/clean1.rst. On the same build, `signoff run signoff/sardoal_dpd.toml --release` ends
`SIGNOFF PASS sardoal_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the record
compared against runs/signoff.csv.

The design is signed off by that verdict and by our own checks. The items under "Open" above are what a reader should
know about how it was reached and where its margins are thin.

## Release 1.1: swap-done interrupt

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3, `swap_done`, set when a table swap has taken effect at the actuator,
whether COMMAND.table_swap or auto_swap asked for it (doc/interface.rst, section IRQ_STATUS and IRQ_ENABLE, with its
resets). It is a functional ECO on the routed database of release 1.0 (`make swap-eco`, flow/swap_irq.mk), signed off by
its own configuration, `signoff/sardoal_dpd_swap_irq.toml`, which includes the same locked limits. The frozen RTL, bench
and flow are untouched: the RTL and bench changes are patches in eco/swap_irq/, applied to a copy under build/, and the
layout change is the gate-level difference eco/swap_irq/patch.sv. runs/swap1.rst describes the stage and its first run.

![Register file fence after the ECO, new cells in yellow](runs/eco_fence_swap1.png)

| Figure | Release 1.0 | Release 1.1 (swap1) |
|---|---|---|
| Cells added, moved, resized, removed (sign-off `frozen`) | | 35, 0, 0, 0 (33 of the patch, 2 hold buffers) |
| Nets routed again | every signal net (hold ECO) | 66 by the ECO stage, 119 counted by sign-off with the router's neighbours |
| Setup func SS / TT / FF | +35.7 / +233.1 / +281.3 ps | +36.3 / +233.1 / +281.3 ps |
| Hold func SS / TT / FF | +31.3 / +11.2 / +0.6 ps | +32.1 / +21.9 / +7.5 ps |
| Hold shift SS / TT / FF | +36.9 / +18.2 / +6.4 ps | +35.0 / +21.9 / +10.1 ps |
| Placed cells, cell area | 108,444, 13,639.1 um2 | 108,479, 13,642.8 um2 |
| Power at TT (estimate), IR drop VDD (estimate) | 49.57 mW, 2.24% | 49.58 mW, 2.24% |
| Scan chain 0 | 1,219 flops, inverted | 1,222 flops, not inverted |

Closed in swap1: the ECO moves no cell of release 1.0 and keeps its ports, pins, pin order and outline (sign-off
`frozen`); the new flops sit on clk_div2 leaves of the existing tree and on scan chain 0; hold is repaired at FF in both
modes, which lifts release 1.0's thin func FF endpoint from +0.6 to +7.5 ps; the layout is proved equal to the
resynthesized patched RTL (`equiv`) and to the patched RTL (`rtl`); timing, clocks, routing, DRC and LVS pass; and our
own checks pass on its database. The bench tests of the new bit run inside the regs and reset_all runs, since the
bench may have twelve runs, and they fail on the frozen RTL and on four faulty copies of the patched register block.

Signed off in clean2 (runs/clean2.rst): one `make signoff` from a clean checkout of `69f830e` rebuilt release 1.0 to
the same netlist and figures (`SIGNOFF PASS sardoal_dpd: 28 passed`) and then ran the ECO and its sign-off,
`SIGNOFF PASS sardoal_dpd_swap_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, with our own
checks (8 of 8) and the hand-off (6 of 6) passing on both databases. The figures in the table are clean2's (equal to
swap1's but for the wire length, 513,556 um). Release 1.1 is the commit that records clean2 (tag `v1.1`).

Since then, run clean3 (runs/clean3.rst) rebuilt release 1.1 from a clean checkout of `d652ef8` on a new machine with
the same recorded figures (`SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed`, record compared), rewrote its views document
with the corrected wording, and ran `signoff run --release` on its build (section Release 1.2). One clk_div2 leaf now
drives 23 sinks, two more than the tree builder made (slew and skew checks pass). The views of release 1.1 have the
same limits as those of release 1.0.

## Release 1.2: scan capture timed, port models for integration

Release 1.2 adds the scan capture mode `capture` (scan_mode 1, scan_en 0, clk_scan at 100 MHz, resets held released;
doc/specification.rst, section Levels and modes) with its constraints, flow/sdc/capture.sdc, and hand-off views that a
SoC can time against. Its configuration, `signoff/sardoal_dpd_capture_timing.toml`, includes the same locked limits,
adds the capture entries of the specification (the uncertainty and port budgets of shift), times `func`, `shift` and
`capture` at SS, TT and FF, and holds release 1.1's figures as goals.

Before anything was changed, capture was timed on release 1.1's routed database with sign-off's extraction
(`make cap-analysis`, runs/capture1.rst). Every class of path meets setup and hold at every corner, the crossings of
`func` included (clk_obs to clk_div2 +11.9 ps at FF, the thinnest), so release 1.2 changes no cell and no wire and its
database is release 1.1's file. For that reason the configuration has no `[frozen]` table: sign-off refuses a start
that is the final layout itself.

| Figure | Release 1.1 | Release 1.2 (clean3) |
|---|---|---|
| Setup capture SS / TT / FF | not timed | +5,164.0 / +5,343.9 / +5,436.8 ps |
| Hold capture SS / TT / FF | not timed | +35.0 / +21.9 / +10.1 ps |
| Setup func SS / TT / FF, hold func, hold shift | +36.3 / +233.1 / +281.3; +32.1 / +21.9 / +7.5; +35.0 / +21.9 / +10.1 ps | unchanged (same database) |
| Insertion under clk_scan, mean, FF (root, div2, div4, obs) | not reported | 193.6, 212.2, 221.2, 200.3 ps (`cap-analysis`, clean4; `clock-check-scan` reports the same trees) |
| Liberty models | SS, FF; func only; no AXI4-Lite arcs; late clock-to-output only | SS, TT, FF; func with AXI4-Lite and irq arcs and an early companion; shift |
| Stand-alone SDC | func, shift at SS, FF | func, shift, capture at SS, TT, FF |
| Model QA against flat timing | none | 30 comparisons (AXI inputs, AXI outputs and irq, west, east, north; setup and hold; SS, TT, FF) within 10 ps of the flat range; the model without one AXI arc is refused (`models-qa-bad`) |

The hand-off of release 1.2 is `make cap-handoff` (build/views_capture_timing, doc/release_1_2/views.rst), and the
integration notes (doc/integration.rst, section Release 1.2) give the capture protocol and how to use each model.
The models of releases 1.0 and 1.1 have two faults that the model QA found: the AXI4-Lite pins have no arcs and
axi_aclk has arcs related to itself, and with only the late clock-to-output, hold at SoC registers behind the block's
outputs reads 16 to 60 ps too good at SS (measured on release 1.0's database). Release 1.2's models replace them.

Signed off in one run, clean4 (runs/clean4.rst): `make signoff` from a clean clone, started at `8a79c7f` and brought
to `81fee7c` at 10:23 before any step that reads the changed files, rebuilt all three releases in 250 minutes. It ended
`SIGNOFF PASS sardoal_dpd: 29 passed`, `SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed` and
`SIGNOFF PASS sardoal_dpd_capture_timing: 29 passed`, each with its record compared against runs/signoff.csv (19 of
19), our own checks 8 of 8, 8 of 8 and 10 of 10, the hand-off 6 of 6 on each database, and the capture analysis with its
two bad inputs. Every sign-off figure equals clean3's. The capture analysis now reads sign-off's export of the database, which
traced the 2.7 ps by which it read SS capture hold below sign-off's in clean3 (names of the passthrough clock trees that
the extraction did not match), and it times scan_en's distribution. The figures of this section
come from the commit that records clean4.

Earlier, in clean3 (runs/clean3.rst): after `make signoff` rebuilt releases 1.0 and 1.1 from a clean checkout of
`d652ef8`, `make cap-stage` at `475a0bb` ran on the same build: `SIGNOFF PASS sardoal_dpd_capture_timing: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record` (39 of 39 goals), our own checks 10 of 10 (with
`clock-check-scan` and its bad input), the hand-off 6 of 6 (every delivered SDC equal to sign-off's slack within 1 ps
in all three modes at SS, TT and FF, the model QA and its bad model) and the capture analysis. The figures in this
section come from that run. On the same build, `signoff run --release` ended
`SIGNOFF PASS sardoal_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` for release 1.0,
`SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults` for release 1.1, and
`SIGNOFF PASS sardoal_dpd_capture_timing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
for release 1.2, each with the record compared against runs/signoff.csv. Release 1.2 is the commit that records
clean3 (tag `v1.2`).

Open:
- `models_axi_clock` in signoff/pending: the model writer can't relate ports to a clock generated inside the block, so
  the AXI4-Lite and irq arcs are related to clk_root and the SoC declares axi_aclk and two multicycle paths (integration
  notes, section The AXI4-Lite port). The models are pessimistic there by up to the reconvergence credit that a model
  can't carry (15.4 ps at SS).
- scan_en is held by case analysis in both scan modes of sign-off. Only our capture analysis times its distribution
  (launched at the falling edge of clk_scan: all 8,290 enables meet setup with +3,505.5 ps or more and hold with
  +5,040.9 ps or more, run clean4).
- The hold ECO of release 1.0 and the functional ECO of release 1.1 read sign-off's extraction onto the flow's
  database, whose escaped names leave 64 nets of the passthrough clock trees without wires in their own timing. Both
  stages are released as they are; sign-off judges their results on its own export and passes (runs/clean4.rst).
- No Liberty model of mode capture (the harness doesn't need one), and the shift models have no early companion.

## 1.2 GHz grade: signed off (release 1.3)

Since release 1.4 the grade is built from release 1.4's sources, and its current figures are in section Release 1.4.
This section describes release 1.3, the grade of release 1.1's function, and its figures are run grade2's.

The SoC family also needs the block for radios that sample at 1.2 GS/s. The grade `sardoal_dpd_1200` is release 1.1's
function implemented again for clk_root at 833.333 ps, as a drop-in with the same outline, pins, macros and scan
ports (doc/specification.rst, section Speed grade 1.2 GHz; plan and as-built notes in doc/grade_1200.rst). Its limits
are signoff/sardoal_dpd_1200.limits.toml and its configuration signoff/sardoal_dpd_1200.toml, in `func`, `shift` and
`capture`, with `[frozen]` holding ports, pins, pin order and outline to release 1.1's final database. Releases 1.0,
1.1 and 1.2 are unchanged: the grade has its own sources (build/grade_1200/src, from grade_1200/rtl.patch on release
1.1's patched RTL), work folder, flow variant and thread count (six), and the flow settings it adds default to the
releases' values.

![Routed 1.2 GHz grade after its ECO, run grade2](runs/grade2_layout.png)

The figures below come from the run grade2 (runs/grade2.rst): `make grade-1200` in a fresh clone of `3297bf7` with an
empty build/, which rebuilt release 1.0 and 1.1 beside the grade and took 224 minutes. On the same build,
`signoff run signoff/sardoal_dpd_1200.toml --release` at `41f1b12` ends
`SIGNOFF PASS sardoal_dpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults`. `41f1b12` differs
from `3297bf7` in signoff/pending only, among the files that sign-off reads: the chain's own sign-off had failed on
the two pending rows of grade1's slew items, under which nothing failed any more.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock | clk_root 833.333 ps, clk_div2 and axi_aclk 1.667 ns, clk_div4 3.333 ns, clk_obs 1.667 ns | as specified, checked in every stage's SDC | flow, sign-off `sdc`, grade2 |
| Setup slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +36.4, +141.4, +201.9 ps | signoff `slack`, grade2 |
| Hold slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +37.0, +22.3, +11.8 ps | signoff `slack`, grade2 |
| Setup and hold, shift and capture (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | setup +5,183.8 ps or more; hold +37.0, +22.3, +13.6 ps in both modes | signoff `slack`, grade2 |
| Worst slack of the paths through the macros (estimate, typical macro views) | at least 0 at SS and FF | SS not reported, FF not reported | none: neither grade2's sign-off and class table nor its crossing table gives these paths a slack of their own |
| Drop-in: ports, pins, pin order, outline | release 1.1's | equal (768 pins); the pin table written again from the rebuilt release 1.1 database equals the committed one | signoff `frozen`, `make grade-pins`, grade2 |
| Forward latency, pass-through, throughput, engine rate | 14, exactly 2, 1, 240 | 13, 2, 1.0, 224 | bench `workload`, grade2 |
| Skew within each domain | at most 80 ps | SS 26.2 / 62.3 / 64.8 / 4.3 ps (clk_root, clk_div2, clk_div4, clk_obs); FF at most 56.8 | own `clock-check`, grade2 |
| Skew at crossing registers | at most 80 ps | SS 55.3 (clk_div2 pairs), 36.7 (clk_div4 pairs); FF 65.2, 39.7 | own `clock-check`, grade2 |
| Insertion delay | 350 ps clk_root, 420 ps divided | SS 315.9 / 360.5 / 346.3 ps; FF 184.4 / 241.0 / 220.4 | own `clock-check`, grade2 |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | 37.0 ps | signoff `clocks`, grade2 |
| Slew, capacitance | at most 320 ps, Liberty's | 281.9 ps at SS; 20.93 of 23.04 fF | signoff `electrical`, grade2 |
| Hold buffers | under 8% of cell area | 2.56% (349.2 um2) | own `layout-check`, grade2 |
| SLVT share | at most 28% of cells | 12.63% (13,694 of 108,419) | own `layout-check`, grade2 |
| IR drop (estimate, typical macro views, scaled macro power) | at most 3% | 2.54% VDD, 2.49% VSS | signoff `ir`, grade2 |
| Routing | M2 to M7, no overflow, no DRC | overflow 0, 0 router violations, DRC and LVS clean | flow, signoff `routing`, `drc`, `lvs`, grade2 |
| Placed cells | size check: 1.5 times 96,000 synthesized | 108,419 routed; 108,414 synthesized | signoff `size`, grade2 |
| Power (estimate) | none | 56.6 mW at TT, 30.6 mW of it in the macros (49.6 mW in release 1.1 at 1.0625 GHz) | signoff `power`, grade2 |

Closed, with the run that shows it:
- Sign-off: `SIGNOFF PASS` with `--release` on grade2's build, in `func`, `shift` and `capture` at SS, TT and FF, with
  `[frozen]` against release 1.1 (above).
- The RTL change of GR-1: `engine_active_q`, a clk_root register loading `engine_active` at the phase 2 to 3 edge, with
  an immediate assertion against `engine_active` at every clk_div4 tick. The grade's bench passes all twelve runs with
  it (`make grade-bench`, and sign-off's `bench` in grade2). `make grade-assert-bad` builds the bench with sign-off's
  Verilator options on the plain register of GR-1 (tests/cases/grade_gate_bad.patch) and sees the assertion fail at
  the first clk_div4 tick after release, 29 ns into `reset_engine` and `workload`. Sign-off's `rtl` and `equiv` pass on
  the grade's RTL and netlist. The fallback of a fifth CORDIC stage was not needed.
- The flow at the grade (`make grade-gds`): pins placed and fixed from release 1.1's pin table (grade_1200/pins.tcl,
  written by scripts/pin_table.tcl; `make grade-pins` writes it again and compares), the clock-tree hook's build clocks
  from the grade's file, the repair stage after placement, a clock buffer of its own for every macro clock pin,
  clk_div4's two trees balanced again among themselves, and the clk_root period of every stage's SDC checked (`make
  grade-period-bad` sees the check refuse the 1.0625 GHz constraints). Synthesis keeps the area-driven script, for the
  reason in doc/grade_1200.rst.
- The ECO of the routed database (`make grade-eco`, flow/eco/grade_eco.tcl): on sign-off's export and extraction,
  behind the annotation check, one corner and mode a session, with the scan_mode port net split in its setup session.
  `make grade-eco-bad` gives it the flow's own database, and it stops on 37 unannotated drivers of the passthrough
  clock trees.
- Own checks on grade2's database, each with its bad input: `make grade-own` 10 of 10 (clock trees, clock trees under
  clk_scan, layout shares, scan shift through the eight chains of 1,222 / 1,238 / 1,238 / 1,239 / 1,024 / 1,025 /
  1,025 / 280 registers with `engine_active_q` at chain 4 position 180, and the four-state reset simulation),
  `grade-crossings` 3 of 3 (doc/grade_1200/crossings.rst states the new register's window), `grade-cap-analysis` 4
  of 4 (scan_en setup +3,478.3 ps at SS).
- Hand-off (`make grade-handoff`), 8 of 8: the views with the grade's names, the period check of their func SDC,
  `views-check` (18 of 18 slack comparisons equal to sign-off's, now that the view sessions read sign-off's export and
  extraction), the model QA (30 comparisons within 10 ps) and each bad input; doc/grade_1200/views.rst.
- Worst path of each class at SS and FF in every mode (`make grade-paths`, in runs/grade2.rst): no class fails.
- The integration notes' grade section, with figures from grade2's database (`make grade-figures`): port margins of
  both grades, supply current 80.9 mA at TT for 56.6 mW (estimate), the scan chains and the synchronizer MTBF (28.4
  days for both pointers at tau 50 ps and 1.2 GHz, 7.4 years at 1.0625 GHz).

Release 1.3 is the commit tagged `v1.3`. It holds releases 1.0, 1.1 and 1.2 with their make targets (`make signoff`
rebuilds and signs off all three) and the grade (`make grade-1200`, then `make grade-release`). The flow settings that
the grade added default to the releases' values: grade2's release lane rebuilt release 1.1's routed database with them,
and it is the same file bit for bit as clean4's (SHA-256 of 6_final.odb); the GDS files of the two runs differ and were
not compared further, and `make signoff` itself was not run again at this commit.

Open:
- The grade's row in runs/signoff.csv is grade1's; grade2's runs compared against it (`record` passed) and did not
  write it again.
- The floorplan and scan check (`place-check`) was not run on the grade's placement.
- The four-state reset simulation of the grade runs at 941 ps clocks in its bench (the simulation has no delays), and
  it can't see a fault in the new register, since the engine stays idle there; the assertion bench covers it.
- pt_in misses the 1.0625 GHz grade's budget at SS (it meets the grade's own); the integration notes tell the SoC to
  give pt_in the grade's budget.

## Release 1.4: observation flush, refill end and loop alignment

Release 1.4 corrects three faults of release 1.1's function, at both levels. A capture's flush of the observation FIFO is
now a handshake: the write side takes its own pointer as the flush point and counts the read side's pops from it, so
both Gray pointers that cross change by one step at a time, no word after the flush point is dropped unless the FIFO
is full, and any drop after the flush ends the capture bad (doc/capture.rst, section Observation FIFO and clk_obs
phase). A refill that ends at the engine's clk_div4 edge before the one at which it takes CONTROL.engine_reset has
completed: it raises fit_done with its swap, and its coefficients are readable (doc/interface.rst, section IRQ_STATUS
and IRQ_ENABLE). Those two changes are eco/release_1_4/rtl.patch on release 1.1's patched sources, with a bench patch
that adds captures started while the FIFO fills (in the `capture` run) and CONTROL.engine_reset around a refill end (in
`reset_engine`), and a check inside dpd_obs_fifo that each crossing Gray pointer moves by one bit at most (`make
r14-assert-bad` sees it stop a copy whose flush jumps the pointer).

The third is the loop alignment. The observation receiver samples the amplifier output on clk_obs, so an observation
sample can fall anywhere between two dac_out samples, and the rows paired it with the reference only at whole decimated
samples. At an odd or fractional loop delay the fit then took the rest of the delay into the coefficients, and the
swapped tables made the amplifier output worse than no predistortion (-5 dB against -29 dB at an odd delay). Each
reference sample is now a six-tap FIR filter over the dac_out samples around it, whose coefficients (ALIGN_FILTER0 to
ALIGN_FILTER2, reset to the plain decimated reference) firmware sets after measuring the loop delay to a fraction on a
capture's windows (doc/specification.rst, section Loop alignment). The change is eco/loop_align/rtl.patch, applied after
release 1.4's patches, with eco/loop_align/bench.patch, whose `capture` run now ends with three cold starts of the whole
loop at loop delays of 41, 40.5 and 41.37 clk_root samples (each fails on the RTL before the change and passes after it),
and eco/loop_align/unit.patch, three filter cases of the capture unit's bench (`make r14-unit`). The float reference
runs the same loop (`python3 model/loop.py alignment`). The filter's twelve multipliers are built as Booth multipliers
(`SARDOAL_SYNTH_BOOTH` in flow/hooks/synth.tcl, set to `dpd_capture` by `GRADE_BOOTH` in flow/grade_1200.mk), and it
still adds about 21,000 cells, so release 1.4 starts at 60.9% of the fixed core against the specification's 52%
(signoff/pending). clk_obs must now come from clk_root's reference, within about 0.3 ppm (integration notes, section
Clocks). The change was reviewed as the requirements ask (doc/design_review.rst, section Review of the loop alignment
filter).

Both levels are laid out again from RTL with the grade's flow and ECO (`make r14-gds r14-flow-timing r14-eco` at
1.0625 GHz, the grade's targets at 1.2 GHz), as drop-ins for release 1.1: `[frozen]` holds ports, pins, pin order and
outline to release 1.1's final database. Synthesis keeps four registers as flip-flops of their own that it would
otherwise merge with an equal register or replace by a constant (ref_we, last_slot, t_value and reciprocal;
`SARDOAL_SYNTH_HELD` in flow/hooks/synth.tcl, set by `GRADE_HELD` in flow/grade_1200.mk), so every register of the RTL
has a partner of its name in the netlist and sign-off's rtl check pairs them all. Releases 1.0 and 1.1 are synthesized
as before (both settings are empty there). `make release-1-4` is the chain that rebuilds both levels from one commit.
The 1.0625 GHz level has its own configuration, signoff/sardoal_dpd_1_4.toml, with the locked limits of release 1.0;
the grade keeps signoff/sardoal_dpd_1200.toml. The hold ECO of release 1.0 and the swap_irq ECO of release 1.1 stay in
the chain, since they build the `[frozen]` start; no earlier script is left unused. The ECO's last session routes every
net again; a repair stage then routes the nets at any violations that the router left, with the rest of the wiring
held (flow/eco/route_repair.tcl; the grade's route in run align2 left two, and release 1.4's route in run align1
ended clean, before the stage existed).

![Routed release 1.4 at 1.0625 GHz with the alignment filter, run align1](runs/align1_layout.png)

The 1.0625 GHz figures come from the run align1 (runs/align1.rst), laid out from the RTL and flow files of `8a6fef6`
and signed off with the bench and configuration files of `a5ab848` (the commits between them change the models, the
unit and top-level benches and documents only): one full sign-off run with `--record`, which wrote the record's rows;
run align2 compared them with `--release`. The grade's figures come from the run align2 (runs/align2.rst): align1's
flow database of the grade, with the ECO's last route and the repair stage at `fdf53f9`, and one full sign-off run
with `--record` at `fdf53f9`, which wrote the grade's rows of the record.

![Routed 1.2 GHz grade of release 1.4 with the alignment filter, run align2](runs/align2_grade_layout.png)

| Target (specification) | Limit | 1.0625 GHz (align1) | 1.2 GHz grade (align2) |
|---|---|---|---|
| Setup slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +27.8, +163.1, +235.7 ps | +5.3, +119.2, +176.5 ps |
| Hold slack, func (estimate at SS and FF, typical macro views) | at least 0 at SS, TT, FF | +31.5, +22.6, +12.3 ps | +30.5, +22.3, +12.0 ps |
| Shift and capture (estimate at SS and FF) | at least 0 at SS, TT, FF | setup +5,076.4 ps or more; hold +15.9, +17.8, +11.4 ps | setup +5,063.6 ps or more; hold +28.6, +20.8, +12.1 ps |
| Drop-in: ports, pins, pin order, outline | release 1.1's | equal (sign-off `frozen`) | equal (sign-off `frozen`) |
| Forward latency, pass-through, throughput, engine rate | 14, exactly 2, 1, 240 | 13, 2, 1.0, 224 | 13, 2, 1.0, 224 |
| Convergence at loop delays 41, 40.5, 41.37 (bench `capture`, fits of 150 rows) | fit 20 dB, float -40 dB, error 6 dB (from fits of 300 rows) | 31.2 / 30.5 / 31.3 dB; -80.0 / -77.5 / -76.8 dB; 27.5 / 24.0 / 19.1 dB | 31.2 / 30.5 / 31.4 dB; -79.7 / -77.5 / -77.0 dB; 27.6 / 24.0 / 19.6 dB |
| Skew within each domain (own `clock-check`) | at most 80 ps | SS 31.0 / 61.3 / 45.9 / 17.9 ps; FF at most 42.9 | SS 23.6 / 52.6 / 66.7 / 10.0 ps; FF at most 48.8 |
| Skew at crossing registers | at most 80 ps | SS 47.3 (clk_div2), 32.2 (clk_div4); FF 24.5, 36.0 | SS 29.5 (clk_div2), 30.9 (clk_div4); FF 27.2, 33.1 |
| Insertion delay, late maximum at SS | 350 ps clk_root, 420 ps divided | 320.8 / 333.9 / 349.1 ps | 320.0 / 344.9 / 353.5 ps |
| Clock-pin slew at TT | at most 60 ps | 36.8 ps | 47.2 ps |
| Slew, capacitance | at most 320 ps, Liberty's | 266.2 ps at SS; 21.0 of 23.04 fF | 305.9 ps at SS; 20.6 of 23.04 fF |
| Hold buffers, SLVT share (own `layout-check`) | under 8%, at most 28% | 2.19%, 1.62% | 2.17%, 11.28% |
| IR drop, power (estimates, typical macro views) | at most 3%; none | 2.23%; 52.2 mW at TT | 2.50%; 60.0 mW at TT |
| Routing, DRC, LVS | M2 to M7, no overflow, clean | 0 router violations, DRC and LVS clean | 0 router violations after the repair stage, DRC and LVS clean |
| Utilization at start | 52% | 60.9% (signoff/pending) | 60.9% (signoff/pending) |
| Placed cells, cell area | size check | 128,181; 16,092.3 um2 (129,554 synthesized) | 128,365; 16,114.5 um2 (129,769 synthesized) |

Release 1.4 is not signed off while its start utilization stands in signoff/pending. The sign-off command's verdicts:
- 1.0625 GHz, run align1: `signoff run signoff/sardoal_dpd_1_4.toml --record` ends
  `SIGNOFF PASS sardoal_dpd_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`. Its rtl check
  pairs every register; 1,088 of 28,321 compare points (the engine's rotator and the filter's products among them) rest
  on 64 random runs of 20,000 cycles, without a difference. The mutant run leaves the known survivor, bit 0 of the tap's
  interpolation sum stuck at 0, which `make formal-tap` proves equivalent. Coverage is 97.9% of lines and 96.8% of
  branches. Own checks 10 of 10, crossing table 2 of 2, capture analysis 4 of 4.
- 1.0625 GHz, run align2 on align1's database: `make r14-release` ends
  `SIGNOFF PASS sardoal_dpd_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults`, its record check
  comparing runs/signoff.csv (34 of 34 items). The hand-off (`make r14-handoff`) passes 8 of 8 steps, its views document
  doc/release_1_4/views.rst is written from align1's views, and `make r14-paths` passes its six sessions (worst func
  setup +27.8 ps at SS, pt_in_data to registers).
- 1.2 GHz grade, run align2: `signoff run signoff/sardoal_dpd_1200.toml --record` ends
  `SIGNOFF PASS sardoal_dpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`; its worst
  setup is +5.3 ps at SS, pt_in_data to its first registers. Own checks 10 of 10, crossing table 3 of 3, capture
  analysis 4 of 4, path classes six sessions.
  The hand-off (`make grade-handoff`) passes 8 of 8 steps, its model QA within 6.3 ps of flat timing, and writes
  doc/grade_1200/views.rst from this database. `make grade-release` then ends
  `SIGNOFF PASS sardoal_dpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults`, its record check
  comparing the new rows (34 of 34 items).
- Local CI (`.ci/run` in a fresh clone with an empty HOME) passed 21 of 21 steps in 31 minutes at `bb51ea5`.

Open:
- Release 1.4 starts at 60.9% of the core against the specification's 52% (signoff/pending), so it is not signed off.
- The top-level bench's runs take 47 to 67 s together, over the 40 s that sign-off advises; the `capture` run carries
  the three cold starts, since sign-off allows twelve runs.
- `make release-1-4` was not run as one chain; runs align1 and align2 reused the build of release14_2 for release 1.0
  and 1.1.
- The integration notes' earlier sections keep release 1.1's and grade2's figures; section Release 1.4 gives those of
  runs align1 and align2.

## Build

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the installed sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. The flow runs at eight threads, fixed in flow/flow.mk, so CI and `make signoff`
place the same database. `build/` is where all output goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: bench, coverage and mutants by `signoff`, the bench of release 1.1's configuration on the patched copy (`swap-bench`), the bench of the 1.2 GHz grade (`grade-bench`), the grade's assertion on its bad input (`grade-assert-bad`), the period check on its bad input (`grade-period-bad`), synthesis with a held register name that selects no flip-flop (`grade-held-bad`) and with a Booth module that holds no multiplier (`grade-booth-bad`), the unit benches, the four-state simulation of the RTL in Icarus and its failure on a bad input, and the proof of the surviving tap mutant and its failure on a bad input; and synthesis through detailed placement, the floorplan and scan check (and its failure on a bad input), `signoff run --early` on the placed database, and the scan shift simulation on the placed netlist (and its failure on a bad chain description) |
| `make signoff` | from a clean checkout, release 1.0: the flow to GDS, sign-off's timing of it, the hold ECO, the full sign-off run on the ECO's database, our own checks with their bad inputs, and the hand-off views, their check and the crossing table; then release 1.1: the synthesis of the patched RTL (beside the flow), the swap_irq ECO on release 1.0's database, its full sign-off, our own checks on its database and its hand-off; then release 1.2: its sign-off, our own checks, its hand-off and the capture analysis; `SIGNOFF_RECORD=--record` renews runs/signoff.csv, `SIGNOFF_CORES` sets sign-off's threads; 250 minutes at `SIGNOFF_CORES=10` in clean4. It does not build the 1.2 GHz grade, whose chain is `make grade-1200` |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make unit` | the unit benches of the actuator, capture, engine and control units; `make r14-unit` runs the capture unit's bench with the alignment filter's cases and the FIFO margin runs on release 1.4's copy |
| `make place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow up to each stage (`build/flow`); each stage restarts from the saved database of the one before |
| `make eco` | the hold ECO on the routed database, as flow variant `eco` |
| `make clock-check`, `layout-check`, `scan-sim`, `xprop-sim`, `formal-tap` | the own checks; each has a `-bad` target that must see it fail on a bad input |
| `make views`, `views-check`, `views-doc`, `crossings` | the hand-off views in `build/views`, their fresh-session check against sign-off's slack, the Liberty arc table and the crossing table (see Hand-off) |
| `make cap-analysis`, `cap-signoff`, `cap-own`, `cap-handoff`, `cap-stage`, `clock-check-scan`, `models-qa` | release 1.2: capture paths by clock tree at SS, TT and FF, its sign-off, our own checks with the clock trees under clk_scan, the hand-off with the port models and their QA (build/views_capture_timing, doc/release_1_2/), and all of these on a build that holds release 1.1 |
| `make grade-bench`, `grade-study-sta`, `grade-trial-place`, `grade-trial-timing`, `grade-trial-repair` | the 1.2 GHz grade: its testbench at 0.833333 ns, the class timing of release 1.1's routed database at the grade (with `-bad` targets for its bad inputs and `grade-study-sta-released` for its agreement with sign-off), the trial synthesis and placement with its timing at SS, and the planned repair stage after placement on the trial (`grade-trial-repair-timing` times its result) |
| `make grade-src`, `grade-gds`, `grade-flow-timing`, `grade-eco`, `grade-signoff`, `grade-own`, `grade-crossings`, `grade-cap-analysis`, `grade-handoff`, `grade-figures`, `grade-1200` | the 1.2 GHz grade: its sources (build/grade_1200/src, release 1.4's with the grade's RTL patch), the flow to GDS at six threads (build/grade_1200/flow), sign-off's timing of the flow's result, the ECO of the routed database (its last stages, `grade-eco-route` and `grade-eco-repair`, route every net again and then route the nets at any violations that the router left, flow/eco/route_repair.tcl), the full sign-off (build/signoff/grade_1200), our own checks, the crossing table and the capture analysis at the grade, the hand-off views with the model QA (build/views_grade_1200, doc/grade_1200/), the integration notes' figures, and the whole chain from one commit with release 1.0 and 1.1 rebuilt beside it (224 minutes in grade2, with six threads for the grade and eight for the releases); `grade-release` runs sign-off's release bars on its result and `grade-paths` the worst path of each class; `grade-pins` writes the pin table again and compares it, and `grade-assert-bad`, `grade-period-bad`, `grade-eco-bad`, `grade-held-bad`, `grade-booth-bad` are the bad inputs of the assertion, the period check, the ECO's annotation check, the held registers' selection and the Booth modules' selection in synthesis |
| `make r14-src`, `r14-gds`, `r14-flow-timing`, `r14-eco`, `r14-eco-bad`, `r14-signoff`, `r14-release`, `r14-own`, `r14-crossings`, `r14-cap-analysis`, `r14-handoff`, `r14-paths`, `r14-bench`, `r14-lane` | release 1.4, release 1.1's function with the corrected observation FIFO flush and engine reset and the loop alignment filter, laid out again from RTL at 1.0625 GHz as a drop-in for release 1.1: its sources (build/release_1_4/src, the patches in eco/release_1_4/ and then eco/loop_align/ on release 1.1's patched copy, with a copy of the capture unit's bench and the models), then the grade's targets of the same names at the 1.0625 GHz constraints and eight threads, in build/release_1_4, build/signoff/release_1_4, build/views_release_1_4 and doc/release_1_4/; `r14-lane` is the flow, its timing and the ECO with its bad input |
| `make release-1-4` | both levels from one commit: release 1.0 and 1.1 rebuilt beside the grade's lane, the pin table check, release 1.4's lane beside the grade's sign-off and checks, then release 1.4's sign-off, own checks, hand-off, crossing table and capture analysis, with a log for each step and a summary in build/release_1_4/logs; at most 14 threads at a time with the default `SIGNOFF_CORES` |
| `make swap-src`, `swap-synth`, `swap-eco`, `swap-signoff`, `swap-own`, `swap-handoff`, `swap-bench`, `swap-image` | release 1.1: the patched copy under build/eco/swap_irq/src, its synthesis, the ECO stage (`swap-eco-patch`, then `swap-eco-route`), its sign-off, our own checks and the hand-off on its database (build/views_swap_irq, doc/release_1_1/), the bench of the ECO's configuration, and the pictures of the ECO |


## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the behavioural models of the SRAM macros (simulation only) |
| model/ | Python reference models: actuator, capture and basis, engine, PA and the float loop |
| tests/tb/, tests/cases/ | the top-level testbench and its generated vectors with their generator |
| tests/unit/ | unit benches |
| flow/ | OpenROAD-flow-scripts configuration, constraints for `func`, `shift` and `capture` with one file of figures for each speed grade, hook scripts, and the two ECO stages (flow/eco/) |
| grade_1200/ | the 1.2 GHz grade: its RTL patch, the design description of its configuration and release 1.1's pin table |
| eco/swap_irq/ | release 1.1: the RTL and bench patches, the gate-level difference, its connections and the design description of the ECO's configuration |
| eco/release_1_4/, eco/loop_align/ | release 1.4: the RTL and bench patches of the FIFO flush and engine reset and the design description of its configuration; the RTL, bench and capture unit bench patches of the loop alignment filter |
| scripts/ | own checks, view writers and pictures |
| tests/scan/, tests/xprop/ | the scan shift simulation and the four-state reset simulation |
| signoff/ | the specification's limits, the sign-off configuration and the list of open items |
| doc/ | specification, interface, unit documents, design review and integration notes |
| runs/ | the runs table and a record of each run that decided something |
