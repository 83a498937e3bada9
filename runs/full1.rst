full1: clock tree, routing, GDS and the first full sign-off run
================================================================

RTL at the freeze (commit ``2fb9dda``), placement from trial4 with the threshold-voltage recovery, then the clock tree,
hold repair, global and detailed routing, fill and GDS, eight threads (the hold step four). Flow scripts as of the commit
that adds this record. The sign-off run was ``signoff run signoff/sardoal_dpd.toml -j 8 --record`` on
``6_final.odb`` and ``6_final.gds`` of the base variant.

.. image:: layout_full1.png
   :width: 400

Units by colour: engine red, actuator blue, capture green, observation FIFO purple, registers brown, pass-through orange;
the macros are grey.

Clock tree
----------

The stock tree builder hung the clock gates on leaves of the clk_root tree and treated each gate as a sink to be matched
with the registers. The first build (gates moved to their units, stock balancing) gave register latencies of 140 to
281 ps on clk_root and 326 to 798 ps on the divided clocks. Trials on the placed database then led to the structure in
doc/clocks.rst (section Clock tree). Figures are mean-of-early-and-late latencies at SS, placement parasitics:

======================================================  ==============  ==============  ==============
Trial                                                   clk_root (ps)   clk_div2 (ps)   clk_div4 (ps)
======================================================  ==============  ==============  ==============
gates at the root, stock balancing                      257 to 284      491 to 617      442 to 541
gates at the root, no insertion-delay balancing         196 to 308      301 to 351      253 to 358
gates off the root net during the build, own feed       208 to 272      243 to 305      202 to 306
the same with delay at the early trees' heads           264 to 317      254 to 340      258 to 313
======================================================  ==============  ==============  ==============

With both corners in one session the divided clocks read 60 to 80 ps early against a session of one corner, as the
own clock check showed on the same database, so the tree step and global routing load the slow corner alone. The same
effect made the flow's hold repair at global routing see 3,353 misses down to -142 ps (``axi_rdata[22]`` at -109 ps
after 2,000 buffers), where the fast corner alone has 534 down to -23 ps. That run was stopped, and hold is repaired in
a session of the fast corner alone between the tree and global routing (3,364 buffers for a 15 ps margin).

Routing
-------

=====================================  =================================================
Step                                   Result
=====================================  =================================================
tree and setup repair (slow corner)    6 min; worst setup +3 ps at the clk_div4 engine gate's enable
hold step (fast corner)                534 misses before, 0 after; 3,364 buffers
global route                           5.6 min; overflow 0 (usage 20.2%); worst setup +4.2 ps, TNS 0
detailed route                         31 min; 0 violations after the 4th iteration; antennas 0 nets, 0 pins
final report and GDS                   5 min
=====================================  =================================================

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          4262182        859034           20.15%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Sign-off
--------

Verdict ``SIGNOFF FAIL``. Every layout check passed (placement, macros, grid, routing, antenna, power, IR drop, DRC,
LVS, corners, parasitics, clocks, electrical, equiv), but each was still on the pending list, which sign-off counts as
a failure. The checks that failed on their own merits:

- slack (open): hold in mode ``func`` at FF -3.5 ps (``scan_in[3]`` to an SI pin, one endpoint); in mode ``shift``
  the release of rst_n at the reset synchronizers (removal -72 ps at SS, -46 at TT, -34 at FF), and hold at FF and TT
  down to -13 ps (AXI inputs into ``u_regs``, and the clk_obs write pointer into the first synchronizer stage, which
  shift clocks from one source).
- crossings (open): no entries yet for the FIFO pointers, the overflow toggle, the FIFO words and the two resets.
- structure (open): axi_bresp[0] and axi_rresp[0] are constant and 14 bits of obs_in_data are unread, all by design.
- gatesim (open): every run failed at time 0 with ``axi_aclk high pulse of 0.0000 ns``, on both netlists. The bench
  took the fall from the random start value of the two-state gate simulation for a pulse.
- rtl (open): 809 of 8,269 registers and 13 macro inputs differ from the RTL, 640 points undecided and 603 without a
  partner (synthesis merged or renamed registers such as table_wen and u_obs_fifo.rd_select). equiv, final netlist
  against synthesis, passes.

==================================  =========  =========  =========
Slack (ps)                          SS         TT         FF
==================================  =========  =========  =========
setup, func                         +39.9      +199.0     +256.3
hold, func                          +30.2      +9.9       -3.5
setup, shift                        +1398      +1491      +1542
hold and removal, shift             -71.9      -46.5      -34.2
==================================  =========  =========  =========

Other figures of the run: die 149.688 by 207.9 um (31,120 um2), core 145.368 by 203.58 um, 107,613 placed cells,
13,519 um2 of cells and 2,468 um2 of macros, 504 mm of wire (M7 1.3 mm), 0 DRC markers beyond the stock ones, power
49.3 mW with 27.2 mW in the macros, IR drop 2.25% (15.7 mV at u_table_1's macro) on VDD and 2.21% on VSS, clock skew
73 ps and port skew 33 ps by sign-off's measure. Power, IR drop and every path through a macro are estimates, since
the macros' Liberty views are typical only.

Own checks on the routed database
---------------------------------

=====================================  ==============================================  ==============================
Check                                  SS                                              FF
=====================================  ==============================================  ==============================
insertion clk_root (at most 350 ps)    321.8 ps late max                               187.0
insertion clk_div2 (at most 420 ps)    350.4                                           232.9
insertion clk_div4 (at most 420 ps)    337.8                                           213.7
skew clk_root, clk_div2, clk_div4,     33.6, 69.3, 61.3, 4.6 ps                        21.9, 62.6, 53.6, 3.5
clk_obs (at most 80 ps)
crossing clk_root and clk_div2         49.5 ps, 312 pairs                              58.8
crossing clk_root and clk_div4         37.8 ps, 644 pairs                              38.2
=====================================  ==============================================  ==============================

Hold buffers 290 um2 of 13,519 um2 (2.15%, 3,982 buffers), SLVT 2,620 of 107,613 cells (2.43%). Core utilization
50.9% of the free row area, bands 49.6%, 53.3%, 52.0% and 45.3% (south to north). The scan shift simulation on
``6_final.v`` passed on all eight chains (1,226, three of 1,247, 1,024, 1,024, 1,025 and 280 flops).

What followed: the ECO in runs/eco1.rst for the hold misses, ``rst_n`` and ``obs_rst_n`` held high by case analysis in
mode ``shift`` (the shift protocol keeps both resets released), the crossing and allow entries, and the bench's pulse
check.
