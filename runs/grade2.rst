grade2: the 1.2 GHz grade from one commit
=========================================

``make grade-1200`` in a fresh clone of ``3297bf7`` with an empty build/ (a link to a cache folder), started at
00:09:20 UTC. It rebuilt release 1.0's flow, its hold ECO and release 1.1's ECO in one lane at eight threads, and the
grade's flow and ECO in the other at six; then it wrote the pin table again from the rebuilt release 1.1 database and
compared it, ran the grade's full sign-off, and its own checks, hand-off, crossing table and capture analysis side by
side. Sign-off ran at eight threads. ``3297bf7`` carries the three fixes that grade1 called for (doc/grade_1200.rst,
section As built): a clock buffer of its own for every macro clock pin, clk_div4's two trees balanced again among
themselves, and the scan_mode port net split in the ECO's setup session; and the views and their SDC timed on
sign-off's export and extraction.

The chain's sign-off read the signoff/pending of ``3297bf7``, which still held the rows of grade1's clock-pin slew and
slew at SS. Nothing failed under them, and sign-off fails a row that has nothing under it, so the chain's verdict is
``SIGNOFF FAIL`` on those two rows alone. ``41f1b12`` removes the rows (and the own clock check's row) and changes
nothing else that sign-off reads; ``make grade-release`` then ran ``signoff run signoff/sardoal_dpd_1200.toml
--release`` from a clone of ``41f1b12`` on the same build, into a folder of its own.

.. image:: grade2_layout.png

Stages
------

=====================================  =========  ========================================================================
Stage                                  Minutes    Result
=====================================  =========  ========================================================================
sources, synthesis                     6.2        108,414 cells; clk_root 833.333 ps in every stage's SDC
floorplan, placement                   14.0       pins from release 1.1's table
repair after placement                 1.5        worst setup at SS (placement parasitics) +87.4 to +140.0 ps, SLVT 12.70%
clock tree, hold at FF                 16.0       9 macro clock pins each on a buffer of its own; clk_div4 free tree
                                                  lifted from 290.8 to 308.3 ps mean (engine tree 320.5); hold at FF
                                                  +14.2 ps, 0 misses
global route                           7.0        overflow 0 on every layer
detailed route, finish                 46.1       0 violations
sign-off timing of the flow's result   5.9        setup +33.0 ps (SS); hold -7.2 ps (func FF), -14.5 / -14.6 ps (shift /
                                                  capture FF), -3.7 and -10.7 ps at SS and TT in shift
ECO                                    51.1       setup SS: scan_mode port net 348.6 ps before the split, 13.4 / 169.9 ps
                                                  after (before routing); hold func FF -6.9 to +5.7 ps; hold shift FF
                                                  -14.3 to +15.0 ps (37 endpoints); full routing; pins from the table
release lane (1.0 flow, timing, hold   140        ends 02:29:09, 8 minutes before the grade lane
ECO, extraction, 1.1 ECO)
pin table from the rebuilt release     0.1        equal to the committed grade_1200/pins.tcl
1.1 database
full sign-off                          42.4       below
own checks, hand-off, crossings,       34.1       below
capture analysis
=====================================  =========  ========================================================================

The chain took 224.4 minutes from the start (00:09:20) to its last step (03:53:43). Its exit status is 1, from the
sign-off step alone; every other step ended 0.

Sign-off
--------

The chain's run (``3297bf7``), 28 checks passed; ``clocks`` and ``electrical`` fail only on their stale pending rows
("nothing fails under the pending row ...: remove the row"); antenna (no rules in the kit), rebuilt, levels and faults
are not applicable. Worst of each mode and corner:

==================  =================  =================  =================
Figure              SS                 TT                 FF
==================  =================  =================  =================
setup, func         +36.4 ps           +141.4 ps          +201.9 ps
hold, func          +37.0 ps           +22.3 ps           +11.8 ps
setup, shift and    +5,183.8 ps        +5,349.8 ps        +5,440.4 ps
capture
hold, shift and     +37.0 ps           +22.3 ps           +13.6 ps
capture
==================  =================  =================  =================

Other figures of that run: 108,419 placed cells, cell area 13,617.8 um2, 54.8% utilization by sign-off's measure,
wire length 510,639 um, 0 router violations, DRC and LVS clean, IR drop 2.54% VDD and 2.49% VSS at the scaled macro
power (estimate, typical macro views), power 56.6 mW at TT with 30.6 mW in the macros (estimate), clock-pin slew
37.0 ps at TT (at most 60), worst slew 281.9 ps at SS (at most 320), port skew at most 21.4 ps, ``frozen`` equal to
release 1.1 in ports, pins, pin order and outline, ``equiv``, ``rtl``, ``bench`` (forward latency 13, pass-through 2,
1 sample a cycle, 224 engine cycles a row), coverage 97.9% lines and 97.0% branches, mutants 96.7% and 100% in
control, ``gatesim`` and ``crossings`` passed. ``record`` passed against the grade's row of runs/signoff.csv, which
grade1 wrote.

The ``--release`` run (``41f1b12``, same build, 40 minutes at eight threads, beside the chain's own checks):
``SIGNOFF PASS sardoal_dpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the same
figures as the chain's run and ``clocks`` and ``electrical`` passing (24 of 24 and 19 of 19 items).

Worst path of each class
------------------------

``make grade-paths`` (scripts/grade_paths.tcl on sign-off's export and extraction, every mode at SS and FF) on the
chain's build, run from ``41f1b12``. Worst slack of each class in ps, each class with its own worst path; an endpoint
counts in every class that reaches it. No class fails at either corner.

================================================  ==========  ==========  ==========  ==========
Class (mode func)                                 Setup SS    Setup FF    Hold SS     Hold FF
================================================  ==========  ==========  ==========  ==========
clk_root to clk_root                              +94.4       +394.0      +38.7       +14.2
clk_div2 to clk_div2                              +564.6      +1,067.8    +39.0       +13.8
clk_div4 to clk_div4                              +64.4       +1,464.5    +37.0       +13.6
clk_obs to clk_obs                                +1,042.1    +1,302.3    +40.2       +15.3
clk_root to clk_div2                              +145.9      +433.3      +105.8      +33.8
clk_div2 to clk_root                              +209.2      +458.2      +243.0      +141.4
clk_root to clk_div4                              +128.4      +351.9      +92.3       +29.4
clk_div4 to clk_root                              +128.0      +430.0      +101.4      +42.6
clk_div2 to clk_div4                              +100.2      +719.4      +53.8       +13.9
clk_div4 to clk_div2                              +863.5      +1,222.8    +98.4       +29.4
clk_obs to clk_div2 (max_delay)                   +290.5      +556.7      none        none
clk_div2 to clk_obs (max_delay)                   +677.6      +754.2      none        none
enable of u_gate_div2_free (clk_div2, axi_aclk)   +247.8      +511.5      +384.9      +201.1
enable of u_gate_div2_capture                     +75.9       +346.6      +362.0      +192.3
enable of u_gate_div4_free                        +222.5      +495.0      +368.6      +196.8
enable of u_gate_div4_engine                      +191.1      +469.5      +351.9      +188.2
enable of the pass-through gate u_gate_east       +482.5      +640.8      +218.3      +110.7
enable of the pass-through gate u_gate_west       +36.4       +201.9      +199.2      +96.3
tx_in_data, tx_in_valid to registers              +192.3      +321.5      +54.1       +17.6
pt_in_data, pt_in_valid to registers              +48.7       +216.3      +54.8       +18.7
registers to dac_out_data, dac_out_valid          +177.9      +288.3      +133.6      +60.1
registers to pt_out_data, pt_out_valid            +159.8      +259.0      +93.0       +49.6
obs_in_data, obs_in_valid to registers            +733.6      +838.1      +61.0       +23.9
AXI4-Lite inputs (axi_aclk to clk_div2)           +361.6      +611.3      +126.7      +55.0
AXI4-Lite outputs and irq (clk_div2 to axi_aclk)  +682.0      +772.0      +57.0       +24.2
scan_in in func                                   +139.6      +279.8      +59.8       +11.8
scan_out in func                                  +131.1      +245.7      +119.4      +60.4
rst_n, obs_rst_n (max_delay)                      +497.5      +627.8      none        none
all endpoints                                     +36.4       +201.9      +37.0       +11.8
================================================  ==========  ==========  ==========  ==========

Shift and capture: setup +5,183.8 ps (SS) and +5,440.4 ps (FF), hold +37.0 ps (SS) and +13.6 ps (FF) in both modes.

The thinnest setup paths at SS:

* +36.4 ps, ``pt_in_valid`` to the enable of the pass-through gate ``u_gate_west`` (one cell; 24.5% of the delay is
  wire from the port on the west edge). It meets the grade's port budget; the integration notes give its margin
  against the 1.0625 GHz grade's.
* +48.7 ps, ``pt_in_data`` to the pass-through's first register stage.
* +64.4 ps, the rotator's CORDIC B stages, ``b_tag_q[0][4]`` to ``b_y_q[1][30]``, 53 cells.
* +75.9 ps, ``rows_start`` to the enable of ``u_gate_div2_capture``.

Own checks and hand-off
-----------------------

===============================  ========================================================================================
Check                            Result on the final database (sign-off's export and extraction), run by the chain
===============================  ========================================================================================
``grade-own``                    10 of 10. Clock check at SS: skew 26.2 / 62.3 / 64.8 / 4.3 ps (clk_root, clk_div2,
                                 clk_div4, clk_obs), insertion 315.9 / 360.5 / 346.3 ps against 350 / 420, pairs 55.3
                                 (clk_div2) and 36.7 ps (clk_div4); at FF skew at most 56.8 ps and pairs 65.2 ps. Trees
                                 under clk_scan, layout (hold buffers 2.56%, 349.2 um2; SLVT 12.63%, 13,694 of 108,419),
                                 scan shift through 8 chains of 1,222 / 1,238 / 1,238 / 1,239 / 1,024 / 1,025 / 1,025 /
                                 280 registers (0 errors, ``engine_active_q`` at chain 4 position 180) and the four-state
                                 reset simulation pass; every bad input fails
``grade-crossings``              3 of 3; doc/grade_1200/crossings.rst, with engine_active_q's window
``grade-cap-analysis``           4 of 4; scan_en setup +3,478.3 ps at SS; both bad inputs refused
``grade-handoff``                8 of 8: views with the grade's names, the period check of the func SDC and its bad input,
                                 ``views-check`` (18 of 18 comparisons with sign-off, each a difference of 0.000 ps),
                                 ``views-check-bad``, ``models-qa`` (30 comparisons within 10 ps), ``models-qa-bad``,
                                 and doc/grade_1200/views.rst (written again afterwards with the run's name, ``make
                                 views-doc`` with ``GRADE_VIEWS_RUN=grade2``, 2.8 minutes)
``grade-pins``                   the table written from the rebuilt release 1.1 database equals grade_1200/pins.tcl
``grade-figures``                run afterwards on the chain's build with release 1.1's sign-off of clean4 as the released
                                 column (the chain does not sign off release 1.1); pt_in misses the 1.0625 GHz budget by
                                 20.9 ps at SS, supply current 80.9 mA at TT (estimate), synchronizer MTBF at tau 50 ps
                                 28.4 days at 1.2 GHz
===============================  ========================================================================================

What failed or was not run
--------------------------

* The chain's own sign-off verdict is ``SIGNOFF FAIL``, on the two stale pending rows alone, as above.
* ``make grade-paths`` and ``make grade-figures`` are not part of the chain; they ran on its build afterwards.
* The floorplan and scan check (``place-check``) was not run on the grade's placement.
* The four-state reset simulation runs at 941 ps clocks in its bench and can't see a fault in ``engine_active_q``;
  the assertion bench covers that register.
