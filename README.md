# Sardoal-DPD

Sardoal-DPD is the digital predistortion hard block of an E-band backhaul SoC, in ASAP7 at 1.0625 GHz. It multiplies each
transmit sample and two delayed copies by gains looked up by amplitude, captures the DAC and observation samples, fits 14
coefficients by QR-RLS on an on-block clk_div4 engine and refills its gain tables, and carries the demodulator's 256-bit
soft-bit bus through two register stages. The SoC places two copies of the block. The design is one flat level,
`sardoal_dpd`, with six SRAM macros (three gain tables, two capture buffers and the R-factor memory) and `TAPS = 3`.

![Routed design, cells by unit](runs/layout_full1.png)

The figures below come from commit `29ebf47` (RTL frozen at `2fb9dda`) and the runs named in each row (runs/). The
design is **not signed off**: the full sign-off run on the routed design after the hold ECO (runs/eco1.rst) ends
`SIGNOFF OPEN`, with 27 checks passed and the `rtl` check open.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Forward latency | at most 14 clk_root cycles | 13 | bench `workload` |
| Pass-through latency | exactly 2 | 2 | bench `workload` |
| Actuator throughput | 1 sample a cycle | 1.0 | bench `workload` |
| Engine rate | at most 240 clk_div4 cycles a row | 224 | bench `workload` |
| Coverage | 90% of lines and branches | 98.4% lines, 97.1% branches | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | signoff `mutants` |
| Setup slack, func | at least 0 at SS, TT, FF | +38.5, +199.0, +256.1 ps | signoff `slack`, eco1 |
| Hold slack, func | at least 0 at SS, TT, FF | +34.3, +17.6, +9.6 ps | signoff `slack`, eco1 |
| Setup and hold slack, shift | at least 0 at SS, TT, FF | setup +5,192 ps or more; hold +34.2, +21.0, +13.4 ps | signoff `slack`, eco1 |
| Skew within each domain | at most 80 ps | SS 33.4 / 69.3 / 61.5 / 4.6 ps (clk_root, clk_div2, clk_div4, clk_obs); FF at most 62.7 | own `clock-check`, eco1 |
| Skew at crossing registers | at most 80 ps | SS 49.9 (clk_div2), 37.8 (clk_div4); FF 59.0, 38.4 | own `clock-check`, eco1 |
| Insertion delay | 350 ps clk_root, 420 ps divided | SS 321.8 / 350.7 / 338.2 ps; FF 187.0 / 233.1 / 213.9 | own `clock-check`, eco1 |
| Hold buffers | under 8% of cell area | 2.52% (4,689 buffers) | own `layout-check`, eco1 |
| SLVT share | at most 28% of cells | 2.42% | own `layout-check`, eco1 |
| IR drop (estimate, typical macro views) | at most 3% | 2.25% VDD, 2.21% VSS | signoff `ir`, eco1 |
| Routing | M2 to M7, no overflow, no DRC | overflow 0, 0 router violations, DRC and LVS clean | flow (full1), signoff `routing`, `drc`, `lvs`, eco1 |
| Utilization at start | 52% | 52.0% at start, 54.6% routed (sign-off's measure) | flow, signoff |
| Outline | 1.4 tall by 1 wide | core 145.368 by 203.58 um (1.40), die 149.688 by 207.9 um (31,120 um2) | signoff, eco1 |
| Placed cells (estimate about 48,000) | size check: 1.5 times 96,000 synthesized | 108,320 routed; 99,452 synthesized without buffers | signoff `size` |
| Power (estimate) | none | 49.4 mW at TT, 27.2 mW of it in the macros | signoff `power`, eco1 |

## What is closed and what is open

Closed: the RTL of every unit at full size, frozen at `2fb9dda` (doc/specification.rst, section RTL freeze); the
self-checking testbench (twelve runs); and in the sign-off run on the ECO's database, every check but rtl: bench,
coverage, mutants, gate simulation, size, structure, equiv, crossings, placement, macros, grid, routing, power, IR drop,
DRC, LVS, corners, parasitics, slack in both modes at SS, TT and FF, clocks, electrical, the constraints checks and goals.
Our own checks pass on the same database: insertion, skew, hold-buffer and SLVT targets, the scan shift simulation through
all eight chains and the four-state reset simulation, and each fails on its bad input.

Open, each listed in `signoff/pending` or in `runs/`:
- the `rtl` check: 809 registers and 13 macro inputs differ from the RTL behind points without a partner, since
  synthesis merged or renamed registers; equiv against synthesis and the gate simulations pass (runs/eco1.rst)
- `make signoff` has not been run from a clean checkout; its stages ran one by one in this checkout (runs/full1.rst,
  runs/eco1.rst)
- the cell count is about twice the plan's 48,000-cell estimate (`doc/design_review.rst`, DR-18), and the engine takes
  224 cycles a row against the plan's budget of 200 (inside the limit of 240)
- the four-state simulation runs on the RTL as Yosys elaborates it, since Icarus does not compile three of the RTL files
  (enum casts and an array driven partly by `assign`)
- the routed runs used eight threads; CI places with six, so its placement is not the routed one

## Build

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the installed sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. `build/` is where all output goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the unit benches, the four-state simulation and its failure on a bad input, synthesis through detailed placement, the floorplan and scan check (and its failure on a bad input), `signoff run --early` on the placed database, and the scan shift simulation on the placed netlist (and its failure on a bad chain description) |
| `make signoff FLOW_CORES=8` | from a clean checkout: the flow to GDS, sign-off's timing of it, the hold ECO, the full sign-off run on the ECO's database and our own checks |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make unit` | the unit benches of the actuator, capture, engine and control units |
| `make place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow up to each stage (`build/flow`); each stage restarts from the saved database of the one before |
| `make eco` | the hold ECO on the routed database, as flow variant `eco` |
| `make clock-check`, `layout-check`, `scan-sim`, `xprop-sim` | the own checks; each has a `-bad` target that must see it fail on a bad input |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty for the slow and the fast corner (one session each), netlist, SPEF and the SDC of both modes |


## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the behavioural models of the SRAM macros (simulation only) |
| model/ | Python reference models: actuator, capture and basis, engine, PA and the float loop |
| tests/tb/, tests/cases/ | the top-level testbench and its generated vectors with their generator |
| tests/unit/ | unit benches |
| flow/ | OpenROAD-flow-scripts configuration, constraints for `func` and `shift`, and hook scripts |
| scripts/ | own checks, view writers and pictures |
| tests/scan/, tests/xprop/ | the scan shift simulation and the four-state reset simulation |
| signoff/ | the specification's limits, the sign-off configuration and the list of open items |
| doc/ | specification, interface, unit documents, design review and integration notes |
| runs/ | the runs table and a record of each run that decided something |
