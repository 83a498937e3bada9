clean1: new synthesis that keeps register names, the flow again from the start, and the full sign-off
=====================================================================================================

The run is one ``make signoff SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` from a clean checkout of commit ``360ddf0`` into
an empty build/, with the flow pinned at eight threads, from 10:23 to 12:42. Its RTL is ``c793aae`` and its outline is the
frozen one. Two earlier starts of the same command were stopped during the flow when the ECO's routing failed in a
work folder (below), and the fix went in before the third start.

The rtl check of eco1, by cause
-------------------------------

The rtl check of eco1 compared 8,269 registers of the final netlist with the RTL and failed 809 of them and 13 macro
inputs. We sorted its points.txt into classes:

=========================================================================  ==========  ==========
Class                                                                      eco1        clean1
=========================================================================  ==========  ==========
registers without a partner, RTL side / netlist side                       49 / 73     0 / 0
registers behind them, not comparable ("unmatched")                        591         0
macro inputs behind them                                                   12          0
registers that differ once matched                                         218         0
macro inputs that differ                                                   1           0
registers on random cycles only (restructured arithmetic, "undecided")     640         157
=========================================================================  ==========  ==========

The registers without a partner came from three things that the stock synthesis script does:

- FSM recoding turned the solver's 5-bit state into a one-hot register of 20 bits (``u_engine.u_solver.state[5]``
  to ``[19]`` only in the netlist).
- Memory inference merged output registers into read ports and widened the capture element array into one word, so
  ``u_capture.element[8]`` of the RTL became ``u_capture.element[0][32..63]`` of the netlist, and 13 registers kept
  private names (``u_engine._11653_``, ``u_engine.u_queue._11211_`` to ``_11215_``, ``u_engine.u_solver._11372_``
  to ``_11378_``).
- Flip-flops that drive a port took the net name of the unit above (``table_wen``, ``ref_we``), and a few more had
  no partner with matching behaviour (``u_obs_fifo.rd_select``, ``u_engine.in_flight``, ``u_obs_fifo.wr_binary[3]``,
  ``u_obs_fifo.rd_binary[3]``, ``u_engine.last_slot``).

The 218 differing registers were the solver's multiplier and divider (``acc``, ``multiplicand``, ``booth``, ``state``
and their counters) and ``u_capture.element[1]``. Their fan-in reaches the recoded state or the widened array, and we
did not run the new synthesis on the old RTL, so we cannot say how many of them came from naming alone and how many
from the constructs below.

Fix
---

- Our own synthesis script (flow/hooks/synth.tcl, SYNTH_SCRIPT) maps arrays and case tables to registers and logic
  straight after elaboration, keeps every state encoding, and names each flip-flop after the register bit it drives
  (splitnets and rename -wire before dfflibmap). Nothing of the flow retimes registers, so no [[retimed]] entry is
  needed.
- The RTL change of ``c793aae`` (specification, section RTL freeze) rewrote the constructs that Icarus rejected in
  dpd_regs, dpd_engine_solver and dpd_engine_rotator in plain forms, and added the coefficient rule.
- With both, the rtl check on the synthesized netlist alone proved 8,265 of 8,420 registers, 333 outputs and 656 macro
  inputs, with 155 registers of the rotator's CORDIC lanes on 64 random runs of 20,000 cycles without a difference.

Judged at placement and global routing
--------------------------------------

The new netlist was first taken through the flow in a work folder of its own, at the same eight threads, to judge it
before detailed routing.

- Placement: 102,623 cells, start utilization 52.4% of the frozen core (the floorplan check's measure; the outline no
  longer follows the synthesized area), bands 47.8%, 56.8%, 52.0% and 52.6% from south to north, every floorplan and
  scan rule passing, and ``signoff run --early`` passing (lock, placement, exceptions, constrained, sdc).
- After the tree: the flow's own setup repair found one endpoint below zero, the enable of the clk_div4 engine gate,
  at -91.6 ps, and took it to +2.8 ps by sizing nine cells. Hold at FF alone: 339 endpoints before repair, none after.
- Global routing: no overflow on M2 to M7 (20.4% of the resources used); the same gate enable read -2.0 ps and
  repair took it to +16.1 ps. Nothing else was below zero, so detailed routing went ahead.

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -91.584 | ... | u_clocks/u_gate_div4_engine/u_icg/ENA     (after the tree)
   final | 0 | 9 | 0 | 0 | 0 | +0.0% | 2.820 | ... | u_clocks/u_gate_div4_engine/u_icg/ENA
   Total          4262490        871388           20.44%             0 /  0 /  0     (global routing)
   [INFO DRT-0199]   Number of violations = 0.                                        (detailed routing)

The path starts at ``u_regs/fit_rows[0]`` or ``u_engine/fit_count[0]``, runs through the comparison behind
``fit_due`` and ``active`` in the engine (about 480 ps of logic at SS) and ends at the gate's enable in the root box,
where the capture clock arrives about 200 ps before the launching register's. It stays above zero after routing
(below), so its wire and the gate's place were left as they are.

The hold ECO
------------

The ECO found 51 hold misses in mode ``shift`` at FF (worst -22.2 ps) and inserted 572 buffers. Routing only the 2,749
nets of new or moved cells again, as in eco1, stopped in the router's first and second iterations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/request_addr\[12\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_engine/row_buffer\[157\]$_DFFE_PP_/SE does not have access point

Both pins belong to cells that the ECO did not touch, beside new buffers, whose nets kept their old wires. Routing the
nets of every cell within 1 um of a changed cell as well (13,984 nets) stopped the same way in the second iteration,
on ``u_actuator/g_tap[1].u_tap/real_rows[109]$_DFF_P_/SI``. The ECO now removes every signal wire after the incremental
global route and routes the whole block again along the global routes, as the main route does. In the work folder this
took 31 minutes for the whole stage and ended with 0 violations and no hold miss left in the flow's estimate.

Sign-off
--------

``signoff run signoff/sardoal_dpd.toml -j 10 --record`` inside ``make signoff``, on the ECO's database and GDS, with
an empty pending list. The checkout was brought from ``360ddf0`` to ``9e566ab`` before this stage started, because
the same run on the same database in the work folder had failed one check:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 414 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_obs_fifo.rd_binary[3] (clk_root) to
           u_obs_fifo.u_rd_pointer_sync.sync_stage1[3] (clk_obs), u_obs_fifo.wr_binary[3] (clk_obs) to
           u_obs_fifo.u_wr_pointer_sync.sync_stage1[3] (clk_root)

The top bit of a Gray pointer equals the top bit of its binary count, and the new synthesis keeps one register for
both, named after the binary one. The two names joined the synchronizer entries of the Gray pointers; the commit
changes only signoff/sardoal_dpd.toml, and nothing that the flow, the ECO or the earlier stages read.

The verdict and the lines of the tool:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        17 of 17 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  crossings    8 of 8 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  routing      5 of 5 items passed, 715 s
   PASS  clocks       19 of 19 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 972 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  rtl          7 of 7 items passed, 1513 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardoal_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==============  ==============  ==============
Slack (ps), eco1 / clean1           SS              TT              FF
==================================  ==============  ==============  ==============
setup, func                         +38.5 / +35.7   +199.0 / +233.1  +256.1 / +281.3
hold, func                          +34.3 / +31.3   +17.6 / +11.2   +9.6 / +0.6
setup, shift                        +5192 / +5164   +5353 / +5341   +5432 / +5436
hold, shift                         +34.2 / +36.9   +21.0 / +18.2   +13.4 / +6.4
==================================  ==============  ==============  ==============

=====================================  ==========================  ==========================
Figure                                 eco1                        clean1
=====================================  ==========================  ==========================
synthesized cells (without buffers)    107,233 (99,452)            108,190 (99,058)
registers                              8,458                       8,425
placed cells                           108,320                     108,444
cell area                              13,571 um2                  13,639 um2
utilization (sign-off's measure)       54.6%                       54.9%
wire length                            505 mm                      513 mm
router violations, DRC, LVS            0, clean, clean             0, clean, clean
IR drop VDD / VSS (estimate)           2.25% / 2.21%               2.24% / 2.20%
power at TT (estimate)                 49.4 mW, 27.2 in macros     49.6 mW, 27.2 in macros
clock skew / port skew (sign-off)      73 / 33 ps                  55 / 21 ps
coverage lines / branches              98.4% / 97.1%               97.8% / 97.0%
mutants all / control                  96.7% / 100%                96.7% / 100%
rtl check                              open (809 registers)        pass (8,263 proved, 157 random)
=====================================  ==========================  ==========================

The worst setup path at SS is still the gate enable of the clk_div4 engine clock, now from ``u_regs/fit_rows[0]``
(+35.7 ps against +38.5 in eco1), and the worst hold is at FF in mode ``func`` (+0.6 ps). Power, IR drop and every
path through a macro are estimates, since the macros' Liberty views are typical only. The mutant that survives in the
draw (rtl/dpd_act_tap.sv:84, bit 0 of the tap-1 interpolation sum stuck at 0) is proved equivalent by
``make formal-tap`` (Yosys equiv_simple and equiv_induct over 20,776 matched signals, a complete induction proof).

Own checks and hand-off
-----------------------

Our own checks ran inside the same ``make signoff`` on the ECO's database, one corner a session: ``own checks: 8
passed, 0 failed``.

=====================================  ==============================  ==============================
Check                                  SS                              FF
=====================================  ==============================  ==============================
insertion clk_root, clk_div2, clk_div4 315.0, 330.3, 333.2 ps          191.0, 207.7, 210.8 ps
(at most 350, 420, 420)
skew clk_root, clk_div2, clk_div4,     32.9, 35.9, 60.4, 4.0 ps        29.8, 27.8, 48.1, 3.8 ps
clk_obs (at most 80)
crossing clk_root and clk_div2,        41.5 ps (305 pairs),            41.0, 44.1 ps
clk_div4 (at most 80)                  43.0 ps (654 pairs)
=====================================  ==============================  ==============================

Hold buffers 377.9 um2 of 13,639 um2 (2.77%, 5,184 buffers), SLVT 2,507 of 108,444 cells (2.31%). The scan shift
simulation on the ECO's netlist passes on all eight chains (1,219, 1,238, 1,238, 1,239, 1,024, 1,024, 1,025 and 280
registers), and each own check failed on its bad input.

The hand-off steps followed (``hand-off: 5 passed, 1 failed``). views-check read the delivered netlist, SPEF and
stand-alone SDC into a fresh sta session and matched sign-off's worst setup and hold slack with a difference of 0.000 ps
in both modes at SS and FF. views-check-bad failed as a target although the check refused both bad inputs, because
its bad report fixed a setup figure 5 ps above eco1's and expected a difference of exactly -5 ps. Commit ``6641fca``
derives the bad report from the run's own report; ``make views-check-bad views-doc`` on the same build then passed and
wrote doc/views.rst. The crossing table (doc/crossings.rst) and its bad inputs passed. Its tightest rows are clk_div2
to clk_root at SS setup (+35.7 ps, the gate enable above) and clk_div2 to clk_div4 at FF hold (+15.4 ps).

Stage times
-----------

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   4.8 min
floorplan                                   0.9 min
placement                                   10.6 min
clock tree and hold step                    7.3 min
global routing                              4.9 min
detailed routing                            24.7 min
fill, report and GDS                        4.6 min
sign-off timing of the flow's result        2.7 min
hold ECO with the whole-block route         31.3 min
full sign-off (-j 10)                       25.4 min
own checks                                  7.0 min
hand-off                                    14.7 min
whole make signoff                          139.4 min
==========================================  ==========

After the run, ``signoff run signoff/sardoal_dpd.toml -j 10 --release`` on the same build ended ``SIGNOFF PASS
sardoal_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record compared. Not
run: TT timing views. The scan capture mode (scan_mode 1, scan_en 0) is not timed by either mode.
