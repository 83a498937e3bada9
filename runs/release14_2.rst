release14_2: release 1.4 at both levels, with every register of the RTL kept
============================================================================

Run release14_1 signed off release 1.4 at 1.0625 GHz only with ``[[retimed]]`` entries, and the grade failed
sign-off's ``rtl`` check. Four registers of the RTL had no partner in the netlist: synthesis merged ``ref_we`` into
``obs_we`` (both load capture_busy) and ``last_slot`` into ``insert_slot`` (both load ~last_slot at a row start), and
replaced ``t_value[0]`` and ``reciprocal[15]`` (always 0) by constants. Through them, the check's proof left the
engine's scheduler (in_flight, the queue's pointers, live, insert_j and more) unpaired. This run lays both levels out
again from the same RTL (release 1.4's patches, unchanged) with a synthesis that keeps those four registers as
flip-flops of their own (``0f83abd``), and with the ``[[retimed]]`` entries removed from both configurations.

.. image:: release14_2_layout.png

Synthesis
---------

``SARDOAL_SYNTH_HELD`` (flow/hooks/synth.tcl) names registers whose flip-flops are given a cell type that no
optimizer knows, from just after elaboration until after the last pass that merges flip-flops; they are then mapped
like the others. The grade and release 1.4 set it to ``ref_we last_slot t_value reciprocal`` (``GRADE_HELD`` in
flow/grade_1200.mk). Left empty, the script runs its earlier commands only, so releases 1.0 and 1.1 are built as
before. Each name must select at least one flip-flop, and only plain ones (``select -assert-min`` and
``-assert-none``). ``make grade-held-bad`` (in CI) synthesizes the grade's sources with a name that selects nothing and
must see synthesis stop on that assertion; it does, in 9 s.

A comparison of flip-flop names of the grade's new netlist against the RTL's registers (elaborated, flattened, split to
bits) finds every register of the RTL with a partner of its name, except registers that carry a port's name in the
netlist (obs_word as obs_wdata, for example) and restart_pending, which feeds only a simulation check. Before, the same
comparison found the four registers above missing.

==============================  ====================  ====================
Synthesis (the grade)           release14_1           release14_2
==============================  ====================  ====================
flip-flops                      8,448                 8,452
cells (Yosys)                   108,632               108,619
area (Yosys)                    15,387.5 um2          15,417.2 um2
==============================  ====================  ====================

Before the layout went on, ``signoff run --only rtl`` on a scratch configuration (the grade's, without ``[[retimed]]``,
with the grade's new floorplan database as the final netlist) passed in 726 s: every register paired, 721 of 26,011
compare points on random cycles (the undecided multiplier and rotator registers, as in release 1.0's netlist), no
difference. Its solver command is the check's first pass (3,000 conflicts). The failing runs of release14_1 had left a
later pass's command in the check's folder (100 conflicts, on an optimised reading of the RTL) once registers stayed
unpaired; release14_1's record read this as a lower effort of full runs, which it is not.

Lanes
-----

Both lanes ran side by side from 20:01 (the grade at six threads, release 1.4 at eight), on the build of release14_1, so
release 1.1's ECO database (the start of both ``[frozen]`` checks) was not built again.

==========================  ==============  =====================================================================
Lane                        Start, end      Result
==========================  ==============  =====================================================================
grade flow                  20:01, 21:32    repair after placement +21.1 to +131.6 ps at SS (estimate); global
                                            route without overflow; 0 router violations
release 1.4 flow            20:09, 21:29    repair after placement +122.6 to +155.1 ps at SS (estimate); global
                                            route without overflow; 0 router violations
grade ECO                   21:38, 22:28    setup +53.2 ps, nothing to repair; hold func -0.5 to +5.3 ps; hold
                                            shift -15.9 ps (167 misses) to +15.0 ps; 0 router violations
release 1.4 ECO             21:35, 22:15    setup -12.0 ps (pt_in_data[32], input budget) to +13.4 ps; hold
                                            func +7.8 ps; hold shift -32.1 ps (308 misses) to +15.0 ps
==========================  ==============  =====================================================================

Each ECO's bad input (the flow's own database) stopped the annotation check, as it must (``grade-eco-bad``).

Results
-------

Sign-off with ``--record`` on the checks that give the record's figures (bench, size, placement, routing, power, ir,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions) passed 14 of 14 at each level and renewed
their rows of runs/signoff.csv (``e2a7d5f``).

==================================  =============================  =============================
Figure                              1.0625 GHz (release_1_4_eco)   1.2 GHz (grade_1200_eco)
==================================  =============================  =============================
setup, func SS / TT / FF            +23.2 / +156.2 / +229.2 ps     +47.0 / +170.1 / +223.3 ps
hold, func SS / TT / FF             +32.7 / +22.6 / +13.9 ps       +36.3 / +21.8 / +10.3 ps
hold, shift and capture             +32.7 / +17.1 / +11.3 ps       +16.7 / +15.8 / +11.7 ps
setup, shift and capture            +5,157.4 ps or more            +5,210.3 ps or more
worst slew                          299.3 ps (SS)                  282.3 ps (FF)
clock-pin slew at TT                36.1 ps                        39.1 ps
IR drop, power (estimates)          2.24%, 49.7 mW                 2.53%, 56.4 mW
placed cells, cell area             108,957, 13,693.5 um2          108,937, 13,622.3 um2
wire length                         519,145 um                     511,074 um
==================================  =============================  =============================

Setup and hold at SS and FF are estimates, since the macros have typical views only. The worst setup path at
1.0625 GHz is the input pt_in_data[32] to its pass-through register (input budget); the grade's is the clk_div2
capture gate's enable from rows_busy.

Sign-off
--------

The full ``--release`` runs started on the same databases once the record rows were written: release 1.4 at seven
threads from 22:34, the grade at seven from 22:48.

.. code-block:: text

   SIGNOFF PASS sardoal_dpd_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  rtl     7 of 7 items passed, 1312 s
         note: not a full proof: 142 of 26008 compare points rest on 20000 random cycles (u_engine.u_rotator...)
   PASS  record  19 of 19 items passed

   SIGNOFF PASS sardoal_dpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  rtl     7 of 7 items passed, 1109 s
         note: not a full proof: 715 of 26011 compare points rest on 20000 random cycles
   PASS  record  19 of 19 items passed

No register of the RTL is left without a partner at either level. At 1.0625 GHz all 142 points on random cycles are in
the engine's rotator; release14_1's passing run had 1,407 such points, 1,228 of them behind the ``[[retimed]]``
registers and never changed in the random cycles. In the grade, 681 of the 715 are in the rotator, 32 in the engine's
scheduler and solver (the queue's count and read_pointer, live, insert_j, acc and three more), one is the R-factor
memory's address bit 3 and one a partial product of the capture basis; all of them are paired, and the random runs
found no difference. Both mutant runs leave one survivor, bit 0 of the tap's interpolation sum stuck at 0, which
``make formal-tap`` proves equivalent (it is in CI).

Own checks, hand-off and figures
--------------------------------

All on sign-off's export and extraction of the ``--record`` runs (build/signoff/release_1_4, build/signoff/grade_1200):

* ``make r14-own`` and ``make grade-own``: 10 of 10 each, with their bad inputs. Skew at SS 25.9 / 64.4 / 38.8 / 10.4
  ps and 32.2 / 35.7 / 53.7 / 3.5 ps (clk_root, clk_div2, clk_div4, clk_obs); at crossing registers 61.6 and 54.0 ps,
  29.7 and 62.3 ps; late insertion at SS 302.9 / 341.9 / 334.3 ps and 313.4 / 314.2 / 345.9 ps; hold buffers 2.96% and
  2.68% of cell area; SLVT 2.56% and 12.41% of cells; scan shift through all eight chains.
* ``make r14-crossings`` 2 of 2 and ``make grade-crossings`` 3 of 3 (crossing tables regenerated), ``make
  r14-cap-analysis`` and ``make grade-cap-analysis`` 4 of 4 each.
* ``make r14-handoff``: 8 of 8, views-check 0.000 ps in every mode and corner (doc/release_1_4/views.rst regenerated).
  ``make grade-handoff``: 8 of 8, views-check 0.000 ps in every mode and corner (doc/grade_1200/views.rst regenerated).
* ``make r14-paths`` and ``make grade-paths``, worst paths through the macros in func (estimates, typical macro views):
  setup +239.2 / +519.0 ps and hold +86.1 / +15.0 ps at 1.0625 GHz (SS / FF); setup +235.5 / +444.8 ps and hold
  +86.2 / +11.7 ps for the grade.
* ``make grade-figures`` with release 1.4 at 1.0625 GHz as the released level (``GRADE_FIGURES_RELEASED``) wrote its
  tables into build/grade_1200_figures; its bad inputs failed as they must once the bad database became a setting
  (``e296582``). It ran again with the released level's name in its chain table (``GRADE_FIGURES_RELEASED_NAME``),
  and the integration notes' section Release 1.4 carries its tables.

* Local CI (``.ci/run`` in a fresh clone of ``7ca9c52``, empty HOME) passed 20 of 20 steps in 28 minutes, with
  ``grade-held-bad`` among them.

Checks not run or left open
---------------------------

* ``make release-1-4`` was not run as one chain. This run reused release14_1's build of release 1.0 and 1.1 (the
  ``[frozen]`` start), started the two lanes, the sign-off runs and the checks by hand, and wrote the record's figures
  with a sign-off run of the checks that give them (``--record --only``), since a release run compares the record and
  cannot write it.
* The integration notes' earlier sections keep release 1.1's and grade2's figures; section Release 1.4 gives this run's.
* The run's own checks started before the ``--release`` runs ended, on the ``--record`` runs' exports of the same
  databases.
