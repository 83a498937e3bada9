grade_study1: release 1.1 at the 1.2 GHz grade
==============================================

This run asks where the present structure is short at clk_root 833.333 ps. It has two parts. The first times release
1.1's routed database, as sign-off exported it, with sign-off's extraction and the grade's constraints. The second is a
trial synthesis and placement of release 1.1's patched RTL with the grade's constraints and the flow as it stands. No
RTL, hook or released result was changed. The build folders were a copy of clean4's results (read only) and work
folders of their own.

Constraints of both grades
--------------------------

Before the study, the constraints were changed to read their periods, uncertainty, port budgets and crossing bound from
one file a grade. Sign-off's constraints as read (effective.sdc of every mode and corner) were compared with those of
clean4, with ``signoff run ... --only sdc`` on releases 1.0, 1.1 and 1.2 and scripts/compare_constraints.py:

=========== =================== ===================================================================
Release     Modes and corners   Result
=========== =================== ===================================================================
1.0         func, shift; SS,    every command equal (2,341 in func, 2,309 in shift)
            TT, FF
1.1         func, shift; SS,    every command equal; at SS two files list the macro derates in
            TT, FF              another order, as write_sdc does from session to session
1.2         func, shift,        every command equal (2,309 in capture)
            capture; SS, TT, FF
=========== =================== ===================================================================

The flow reads the same figures too. In a CI run of ``d8f8324`` from a fresh clone (``bash .ci/run`` with an empty HOME,
14 steps passed, 0 failed, in 25 minutes), the flow's floorplan, global placement and detailed placement databases of
release 1.0 are byte for byte those of clean4 (sha1 314a8d83, cd17749a and c288e5bf).

The comparison refuses the grade's own constraints as its bad input (``FAIL func SS: 770 commands only before, 770 only
after``, beginning with the two clock periods).

Commands
--------

The study is ``make grade-study-sta`` (flow/grade_study.mk), nine openroad sessions, two at a time with one thread each,
then ``scripts/grade_paths.py summary``. ``make grade-trial-place`` (flow/grade_trial.mk) runs synthesis, floorplan and
placement at eight threads in its own work folder, and ``make grade-trial-timing`` times the placed database at SS by
the same classes. Sign-off's view of the same database is ``signoff run signoff/sardoal_dpd_1200.toml --only timing``.

=============================================== =============================================
Step                                            Run time
=============================================== =============================================
Study, nine sessions and the summary            8 min 34 s (func 148 to 157 s a session,
                                                shift and capture 84 to 101 s)
Trial synthesis                                 6 min 24 s (release 1.0: 5 min 39 s)
Trial floorplan                                 1 min 19 s (1 min 3 s)
Trial placement                                 13 min 46 s (10 min 10 s)
Trial timing at SS, placement parasitics        about 1 min
=============================================== =============================================

The study's sessions read sign-off's export (layout/final.odb) and its extraction behind the annotation check. With the
1.0625 GHz constraints the same session gives +36.344 ps of setup and +32.093 ps of hold at SS, which are release 1.1's
sign-off figures to 0.000 ps (``grade-study-sta-released``). The bad inputs are refused: the flow's own database against
sign-off's extraction stops with 37 failures such as ``driver clkbuf_0_u_passthrough\/east_clk/Y has no extracted wire
and drives 2 loads``, and shift with the kit's sequential Liberty stops with ``5466 register clock pins have no clock
arrival``.

Routed database at 833 ps
-------------------------

Setup in ``func`` fails at SS only, at 15 endpoints in two classes. TT and FF pass, hold passes at every corner, and
``shift`` and ``capture`` keep release 1.1's figures, because clk_scan is the same in both grades.

=============================================== ========= ========== ========== ========== ===========
Class (func, setup)                             Endpoints SS (ps)    TT (ps)    FF (ps)    Failing SS
=============================================== ========= ========== ========== ========== ===========
clk_root to clk_root                            5,777     +32.9      +250.7     +358.7     0
clk_div2 to clk_div2                            2,602     +577.7     +875.0     +1,038.5   0
clk_div4 to clk_div4                            7,713     -97.1      +829.2     +1,341.4   14
clk_obs to clk_obs                              568       +1,126.0   +1,279.3   +1,356.5   0
clk_root to clk_div2                            256       +21.3      +215.3     +323.7     0
clk_root to clk_div4                            596       +93.5      +286.9     +375.5     0
clk_div4 to clk_root                            3         +479.6     +579.0     +635.4     0
clk_div2 to clk_div4                            1,143     +69.9      +492.4     +723.7     0
clk_div4 to clk_div2                            78        +970.0     +1,162.5   +1,268.1   0
clk_obs to clk_div2 (833 ps bound)              69        +280.4     +448.1     +542.6     0
clk_div2 to clk_obs (833 ps bound)              4         +670.3     +721.2     +751.1     0
enable of u_gate_div2_free                      1         +379.7     +501.3     +571.3     0
enable of u_gate_div2_capture                   1         +106.3     +307.0     +423.7     0
enable of u_gate_div4_free                      1         +303.9     +458.4     +545.1     0
enable of u_gate_div4_engine                    1         -68.3      +173.7     +303.9     1
enable of u_gate_east, u_gate_west              1, 1      +469.2,    +578.2,    +639.8,    0
                                                          +97.4      +185.7     +234.0
tx_in, pt_in                                    33, 257   +146.3,    +242.2,    +291.1,    0
                                                          +89.8      +187.9     +239.8
dac_out, pt_out                                 33, 257   +184.7,    +255.0,    +296.1,    0
                                                          +170.9     +226.6     +258.8
obs_in                                          280       +701.7     +781.2     +824.2     0
AXI4-Lite inputs, outputs and irq               57, 40    +343.3,    +518.9,    +607.9,    0
                                                          +675.6     +735.8     +768.8
scan_in, scan_out in func                       8, 8      +148.5,    +235.7,    +280.0,    0
                                                          +192.9     +263.1     +302.1
rst_n, obs_rst_n (833 ps bound)                 9         +452.5     +539.0     +591.7     0
=============================================== ========= ========== ========== ========== ===========

clk_div2 to clk_root has no endpoint of its own, because its only paths end on clock-gate enables. Below 0, -25, -50,
-100 and -200 ps there are 14, 12, 10, 0 and 0 endpoints of clk_div4 and 1, 1, 1, 0 and 0 of the engine gate's
enable. TNS is -865.0 ps in clk_div4 and -68.3 ps at the gate.

Hold in ``func`` is +32.1, +21.9 and +7.5 ps at SS, TT and FF, as in release 1.1. ``shift`` and ``capture`` have
+5,164.0, +5,343.9 and +5,436.8 ps of setup and +35.0, +21.9 and +10.1 ps of hold.

Sign-off's own timing of the database under the grade's constraints (``--only timing``, 23 minutes at four threads)
agrees, and its constraint checks pass::

    FAIL  slack        59 of 60 items passed, 459 s
            fail setup/func/SS: -0.097101 ns (at least 0), u_engine/u_rotator/b_tag_q[1][4]$_DFF_P_/QN to
            u_engine/u_rotator/b_x_q[2][28]$_DFF_P_/D; 15 of 16966 endpoints miss, by 0.9333 ns in all
    PASS  clocks       24 of 24 items passed, 1383 s
    PASS  constrained  26 of 26 items passed, 1383 s
    PASS  exceptions   3 of 3 items passed, 1383 s
    PASS  sdc          34 of 34 items passed, 1384 s
    figures: period_ns=0.83333 setup_slack_ns=-0.097101 hold_slack_ns=0.007522 timed_endpoints=51910 exceptions=14
    excepted_endpoints=164 max_delays_ns=0.833

The failing paths read as follows.

=============================== ===== ======= ============ ===== ========== ========== ==========
Class, worst path               Depth Buf/inv VT (R/L/SL)  Macro Cells (ps) Wire (ps)  Wire share
=============================== ===== ======= ============ ===== ========== ========== ==========
clk_div4: b_tag_q[1][4] to      57    11      4 / 53 / 0   none  3,007.1    296.1      9.0%
b_x_q[2][28], -97.1 ps
engine gate: u_regs/fit_rows[1] 11    2       2 / 7 / 2    none  558.9      50.6       8.3%
to u_gate_div4_engine, -68.3 ps
=============================== ===== ======= ============ ===== ========== ========== ==========

All ten worst clk_div4 paths start at ``u_engine/u_rotator/b_tag_q[1][4]`` and end at bits 22 to 31 of
``b_x_q[2]``, the second stage of CORDIC B, between -97.1 and -65.5 ps, with the same depth, VT mix and wire share. The
tag selects the stage's direction set, and four 32-bit micro-rotations follow in series. The launch clock arrives at
318.0 ps and the capture at 271.5 ps, with 36.1 ps of common-path credit, so the tree costs about 10 ps. The cells used
most are OA21, OA211, AND2, AO32, INV, AO21 and NAND2.

The gate's enable starts at a clk_div2 leaf, 299.9 ps into its tree, and ends at the latch of the clock gate in the root
box, about 108 ps from the clk_root port, against 92.8 ps of setup. Its logic is ``fit_due``, a 10-bit comparison of
``fit_count`` with ``fit_rows``, then ``engine_active`` and the gate's AND.

The ten worst setup paths of every class at SS (fewer where the class has fewer endpoints) read as follows, from the
study's func_SS result. VT counts the cells of all ten paths together. No path in any of these sets has a macro arc.

=========================== ================= ======= ================= =========== ======================================
Class                       Slack (ps)        Depth   VT (R / L / SL)   Wire share  Worst path
=========================== ================= ======= ================= =========== ======================================
clk_root to clk_root        +32.9 to +46.2    11-12   14 / 105 / 0      3.0-11.4%   actuator tap gain_i to imaginary_rows
clk_div2 to clk_div2        +577.7 to +592.4  13      40 / 90 / 0       10.3-11.4%  FIFO write pointer sync to capture
clk_div4 to clk_div4        -97.1 to -65.5    57      40 / 530 / 0      9.0-9.1%    rotator b_tag_q[1] to b_x_q[2]
clk_obs to clk_obs          +1,126.0 to       6       11 / 49 / 0       3.0-5.0%    FIFO wr_binary to storage
                            +1,137.6
clk_root to clk_div2        +21.3 to +92.8    8-10    46 / 30 / 10      22.8-25.4%  div2_rst_n to FIFO rd_gray
clk_root to clk_div4        +93.5 to +95.4    7       40 / 30 / 0       12.1-12.9%  div2_rst_n to solver point
clk_div4 to clk_root (3)    +479.6 to +582.7  2-4     9 / 0 / 0         1.7-2.4%    swap_request to actuator bank
clk_div2 to clk_div4        +69.9 to +80.6    27      60 / 210 / 0      7.9-8.4%    u_regs/forget_k to rotator out_x_re
clk_div4 to clk_div2        +970.0 to         8-11    20 / 60 / 4       2.5-6.0%    rotator b_valid_q to axi_rdata
                            +1,021.9
clk_obs to clk_div2         +280.4 to +289.6  8       24 / 56 / 0       2.3-2.8%    FIFO storage to capture obs_wdata
clk_div2 to clk_obs (4)     +670.3 to +691.3  2       4 / 4 / 0         0.3-0.5%    rd_binary to read pointer sync
gate enables (6, one each)  -68.3 to +469.2   1-11    3 / 18 / 2        1.6-10.0%   fit_rows to u_gate_div4_engine
tx_in                       +146.3 to +156.5  5       30 / 20 / 0       6.4-7.0%    tx_in_valid to sample_stage
pt_in                       +89.8 to +103.8   6       50 / 10 / 0       4.6-7.2%    pt_in_data to west_data
dac_out                     +184.7 to +223.0  2-3     10 / 11 / 0       0.9-6.8%    dac_out_data register to pin
pt_out                      +170.9 to +187.8  2       10 / 10 / 0       1.6-4.1%    pt_out_data register to pin
obs_in                      +701.7 to +737.9  4-6     29 / 20 / 0       1.5-4.4%    obs_in_valid to FIFO wr_binary
AXI4-Lite inputs            +343.3 to +393.8  8-9     58 / 27 / 0       5.0-14.3%   axi_wvalid to request_aligned
AXI4-Lite outputs, irq      +675.6 to +722.5  2-3     12 / 14 / 0       0.9-3.3%    write_ready to axi_wready
scan_in, scan_out (8, 8)    +148.5 to +754.9  1-7     27 / 17 / 0       2.7-65.1%   scan_in[3] to engine queue entry
rst_n, obs_rst_n (9)        +452.5 to +831.9  1-6     24 / 9 / 0        8.2-24.6%   obs_rst_n to its reset synchronizer
=========================== ================= ======= ================= =========== ======================================

Trial placement at 833 ps
-------------------------

The trial synthesizes release 1.1's patched RTL with ABC_CLOCK_PERIOD_IN_PS at 833 and SARDOAL_GRADE=1200. Its netlist
equals release 1.1's synthesis bit for bit, because the flow's ABC script does not use the period, so the synthesis is
not timing-driven. Floorplan, placement and their hooks ran unchanged and passed, and the floorplan check gives 54 PASS
and no FAIL.

.. image:: grade_study1_place.png
   :alt: Trial placement at 833 ps, cells by unit

=============================== ====================== ======================
Figure                          Trial (833 ps)         Release 1.0 (941 ps)
=============================== ====================== ======================
Standard cells placed           102,817                102,623
Buffers                         3,314 (278.9 um2)      3,224
Scan flops, clock gates         8,290, 6               8,287, 6
SLVT share after VT recovery    13.00% (13,370)        1.85%
Design area with macros         16,223 um2             16,217 um2
Utilization at start, placed    52.4%, 53.2%           52.4%, 53.2%
Global placement overflow       14.2 on 260 tiles      12.9 on 239 tiles
=============================== ====================== ======================

VT recovery started from 37,586 SLVT cells (36.6%) and returned 24,216 of them to LVT in its first pass, at a 250 ps
threshold. The ideal-clock timing at SS, with the grade's uncertainty and derates and placement parasitics, has no
failing endpoint.

=============================================== ============ ============ ============
Class (func, SS, ideal clocks)                  Setup, 833   Setup, 941   Hold, 833
=============================================== ============ ============ ============
clk_root to clk_root                            +104.0       +168.8       +35.8
clk_div2 to clk_div2                            +608.2       +817.9       +32.5
clk_div4 to clk_div4                            +16.0        +402.4       +26.7
clk_obs to clk_obs                              +1,114.3     +1,348.6     +47.7
clk_root to clk_div2, clk_root to clk_div4      +74.1,       +116.0,      +88.2,
                                                +106.6       +196.8       +166.0
clk_div2 to clk_div4                            +227.5       +331.0       +89.5
enable of u_gate_div4_engine                    +112.9       +211.5       n/a
enable of u_gate_west                           +206.5       +272.0       n/a
tx_in, pt_in                                    +204.0,      +283.9,      +37.8,
                                                +207.1       +219.2       +13.8
=============================================== ============ ============ ============

The 941 ps column is release 1.0's placed database with the 1.0625 GHz constraints. The clk_div4 worst path is again
CORDIC B (``b_tag_q[1][6]`` to ``b_y_q[2][29]``, 57 cells, 3 RVT and 54 LVT), now with +16.0 ps. At 941 ps the engine
gate's enable fell from +211.5 ps at placement to +35.7 ps at sign-off, about 176 ps lost to the tree. The same loss
puts the trial's +112.9 ps at about -63 ps.

Repair stage on the trial placement
-----------------------------------

The plan's repair stage after placement (scripts/grade_place_repair.tcl, ``make grade-trial-repair``) was then tried on
the trial's placed database: setup repair with a 140 ps margin and VT swap, VT recovery, detailed placement, written
beside it as 3_place_repair.odb. It ran in 1 min 20 s at eight threads, and a second run gave the same figures::

    grade_place_repair before: worst setup 16.0 ps, SLVT 13370 of 102817 cells, 13.00%
    [INFO RSZ-0094] Found 164 endpoints with setup violations.
    [INFO RSZ-0051] Resized 31 instances: 1 up, 0 up match, 0 down, 30 VT
    grade_place_repair repaired: worst setup 140.6 ps, SLVT 13399 of 102817 cells, 13.03%
    VT recovery: 13399 SLVT of 102817 cells, worst setup slack 140.6 ps
    grade_place_repair final: worst setup 132.1 ps, SLVT 13399 of 102817 cells, 13.03%

============================================= ============= ==============
Class (func, SS, ideal clocks, placement)     Before (ps)   After (ps)
============================================= ============= ==============
clk_div4 to clk_div4                          +16.0         +132.1
clk_root to clk_root                          +104.0        +140.1
clk_root to clk_div2, clk_root to clk_div4    +74.1, +106.6 +138.8, +139.3
clk_div2 to clk_div4                          +227.5        +220.6
enable of u_gate_div4_engine                  +112.9        +164.4
worst hold                                    +13.8         +13.8
============================================= ============= ==============

Thirty VT swaps and one upsize are enough, so the rotator's shortfall is a matter of threshold voltage and the SLVT share
hardly moves. The stage loses 8.5 ps between the repair and the legalized database. With the 81 ps that the tree and
routing took from the rotator at 941 ps, +132.1 ps projects to about +51 ps after routing. The engine gate's enable,
+164.4 ps here, projects to about -12 ps after the tree, so its RTL fix stays in the plan.

What follows
------------

The causes and fixes are in the grade's plan (doc/grade_1200.rst). The rotator is a flow fix (the repair stage above,
ahead of the tree) and the engine gate's enable an RTL fix (a clk_root register in front of the gate).

Not run, or not shown
---------------------

* The trial stopped at placement and its repair stage. No clock tree, routing or sign-off was run on it, and TT, FF,
  ``shift`` and ``capture`` were not timed on it. The figures after the tree are projections from release 1.0's losses.
* In the mode without extraction, the launch, cell and wire columns of grade_paths.tcl were wrong for paths launched by
  clk_root and clk_obs (ideal clocks), because the launch was taken at the clock pin instead of the clock edge. Slack,
  depth, VT mix and macro arcs were right, and the trial's tables above use only those. The columns were fixed after
  this record (the routed session's figures did not move), and ``make grade-study-ideal-bad`` shows the new guard fail.
* The session's own detection of an unclassified endpoint was not seen to fail on a bad input in this record. It was
  later, with ``make grade-study-unclassified-bad`` (scan_en timed as data: 8,287 endpoints in no class). The summary's
  refusal of an unclassified line was seen here.
* Macro arcs rest on the typical-only SRAM views, so their figures are estimates. None of the failing paths has one.
