release14_1: release 1.4 laid out at both levels
=================================================

Release 1.4 corrects two faults of release 1.1's RTL, which both delivered levels carry: the observation FIFO's
flush, which moved the read pointer in one edge to a stale write pointer (Gray jumps of up to four bits, and words
dropped inside a capture that still ended good), and CONTROL.engine_reset at the clk_div4 edge that ends a refill
(the tables swapped, but fit_done was lost and the coefficients stayed refused). The change is eco/release_1_4/rtl.patch
on release 1.1's patched sources, with its bench patch. Both levels were laid out again from RTL in this run, on one
build folder: the 1.0625 GHz level (configuration ``sardoal_dpd_1_4``, flow variant ``release_1_4``, eight threads)
and the 1.2 GHz grade (``sardoal_dpd_1200``, six threads), each with the grade's repair stage and ECO of the routed
database, beside release 1.0's flow, hold ECO and release 1.1's ECO, which give the start of both ``[frozen]`` checks.

.. image:: release14_layout.png

The layouts were synthesized from the rtl.patch of ``75cc47e``. ``df0ec11`` adds the FIFO's one-bit-step check of the
Gray pointers inside ``ifndef SYNTHESIS``. The flow's synthesis of the new sources gives the same 1_2_yosys.v, byte for
byte (checked by a second synthesis of release 1.4 in a scratch folder).

Lanes
-----

============================  ==============  ===================================================================
Lane                          Start, end      Result
============================  ==============  ===================================================================
release 1.0 flow, hold ECO,   11:43, 16:19    the hold ECO was killed twice for memory (13:37 and 14:45), while
release 1.1 ECO                               three detailed routes ran at once; it ran again from 14:48
grade flow                    12:00, 13:50    repair after placement -42.2 to +129.6 ps at SS (estimate)
release 1.4 flow              12:12, 13:47    repair after placement +162.9 ps at SS (estimate)
first ECOs                    13:52, 14:59    both routed; hold 15.0 ps margin in shift at FF before routing
second ECOs                   15:33, 17:20    slew margin 25% and the scan enable drivers (below); the grade's
                                              last session was killed for memory at 16:01 and ran again alone
============================  ==============  ===================================================================

Sign-off of the first ECOs
--------------------------

Sign-off runs without ``frozen`` (``build/signoff/release_1_4_early``, ``grade_1200_early``), while release 1.1's
database was being rebuilt, found three faults. The 1.0625 GHz level failed ``crossings``, ``electrical`` and
``rtl``; the grade, timed for ``electrical`` and ``slack`` only, failed ``electrical``:

.. code-block:: text

   FAIL  crossings  synchroniser/u_obs_fifo.wr_gray: u_obs_fifo.wr_binary[3]: matches no crossing that an earlier
                    entry has not taken
   FAIL  electrical slew/func/SS: 5 pins over; worst u_passthrough/west_data[148]$_DFF_P_/SE 0.3207 ns (at most 0.32)
   FAIL  electrical slew/func/SS: 2 pins over; worst u_capture_port/place5746/A 0.3341 ns (at most 0.32)   (grade)

The corrected FIFO keeps wr_binary[3] as a register of its own, because it feeds the new full test, so the write
pointer's crossing entry names wr_gray alone (``f79bc7d``). The scan enable nets are held by case analysis, so
repair_design leaves them alone: the ECO's setup session now gives every buffer or inverter that drives SE pins and
still has a load above the repair target the strongest cell of its kind (``2a2244a``). win_req is an ordinary net
(INVx2 driving 150 um to two buffers) that the setup session saw below its 288 ps target, but the last session
routes every net again. The slew margin of the setup session went from 10% to 25%, a target of 240 ps (``9ed8964``).
Both ECOs then ran again from the flow's results.

======================================  ========================  ========================
Slew at SS (sign-off)                   first ECO                 second ECO
======================================  ========================  ========================
1.0625 GHz, worst pin                   320.7 ps (SE pins)        passes (19 of 19 items)
1.2 GHz, worst pin                      334.1 ps (win_req)        passes (19 of 19 items)
======================================  ========================  ========================

The second ECO's setup session gave five scan enable drivers of the 1.0625 GHz level and two of the grade BUFx12f
cells, for example net7358 (60 SE pins, BUFx6f): 288.4 ps before and 241.4 ps after, at the session's own extraction.

The rtl check
-------------

The full sign-off of release 1.4 at 1.0625 GHz (``--record``, ``build/signoff/release_1_4``) passed 28 checks and
failed ``rtl`` alone:

.. code-block:: text

   FAIL  rtl  registers: 98 of 8338 registers' next states differ from the RTL: u_engine.insert_j[0], ...
              macros: 1 of 656 macro inputs differ from the RTL: u_capture_port.u_ref_ram.u_ram/we_in
              note: 4 registers of the RTL have no partner: u_engine.in_flight[0], ref_we, u_engine.in_flight[1],
                    u_engine.last_slot
              note: every difference comes through those registers

The early run of the first ECO named other unpaired registers (u_capture.u_basis.t_value[0] and
u_actuator.u_bin.reciprocal[15]). Release 1.0's netlist has the same merges and passes ``rtl`` alone in this build
(``--only rtl``, 720 of 26,029 points on random runs). In the full runs the check's SAT effort was 100 conflicts, in
the run alone 3,000 (a misreading, corrected in release14_2.rst, section Synthesis: the folder keeps only the last
pass's solver command). The five registers are ones that synthesis merges or drops: ref_we with obs_we (both load
capture_busy), last_slot with insert_slot (equal from reset), with in_flight indexed by the kept one, and t_value[0]
and reciprocal[15], which are constant 0. Both release 1.4 configurations list them under ``[[retimed]]``
(``9415ce1``), so that what they feed rests on the random runs.

Results
-------

Full sign-off with ``--record`` (``make r14-signoff``, ``make grade-signoff``, configurations of ``f79bc7d`` and
``9ed8964``, before the ``[[retimed]]`` entries). Both ended ``SIGNOFF FAIL ... 28 passed; failed: rtl``; ``frozen``,
``crossings``, ``electrical``, ``slack``, ``clocks``, ``equiv``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``drc`` and ``lvs`` passed, and ``record`` wrote the figures of runs/signoff.csv. The grade's rtl check left
u_actuator.u_bin.reciprocal[15] and the registers that it feeds unpaired (127 of 8,338 next states).

==================================  =============================  =============================
Figure                              1.0625 GHz (release_1_4_eco)   1.2 GHz (grade_1200_eco)
==================================  =============================  =============================
setup, func SS / TT / FF            +57.6 / +178.0 / +244.1 ps     +34.7 / +149.2 / +211.2 ps
hold, func SS / TT / FF             +21.4 / +15.0 / +8.6 ps        +25.9 / +20.8 / +11.6 ps
hold, shift and capture             +14.9 / +19.6 / +11.8 ps       +25.9 / +20.8 / +12.5 ps
setup, shift and capture            +5,151.5 ps or more            +5,170.3 ps or more
worst slew                          257.9 ps (FF, SE pins)         257.0 ps (SS)
clock-pin slew                      33.9 ps                        37.4 ps
IR drop, power (estimates)          2.24%, 49.6 mW                 2.53%, 56.5 mW
placed cells, cell area             108,470, 13,625.0 um2          109,139, 13,608.4 um2
wire length                         513,664 um                     513,650 um
==================================  =============================  =============================

Own checks on the sign-off exports, each with its bad input: ``make r14-own`` 10 of 10 and ``make grade-own`` 10 of 10
(skew at SS 25.4 / 50.8 / 55.3 / 11.9 ps and 15.9 / 31.8 / 46.7 / 13.8 ps for clk_root, clk_div2, clk_div4, clk_obs;
hold buffers 2.75% and 2.73% of cell area; SLVT 3.61% and 12.40% of cells; scan shift through all eight chains), the
crossing tables (2 of 2 and 3 of 3), the capture analyses (4 of 4 each), and the hand-off of release 1.4
(``make r14-handoff``, 8 of 8, doc/release_1_4/). The pin table written again from the rebuilt release 1.1 database
equals grade_1200/pins.tcl (``make grade-pins``).

With the ``[[retimed]]`` entries of ``9415ce1``, ``make r14-release`` (``--release``, 8 threads, 17:47 to 18:43)
ended ``SIGNOFF PASS sardoal_dpd_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``record``
compared (19 of 19). Its rtl check:

.. code-block:: text

   PASS  rtl   7 of 7 items passed
         note: behind [[retimed]], and never changed in the random cycles: u_engine_port.u_rfactor_ram.u_ram/ce_in,
               u_capture_port.u_ref_ram.u_ram/we_in, u_engine.finishing, u_engine.fit_count[0], ... and 1223 more
         note: not a full proof: 1407 of 25992 compare points rest on 20000 random cycles

So the 1,228 points behind the listed registers are not judged by the rtl check. The grade's ``--release`` run with
the same entries (18:14 to 19:12; a first start was killed for memory) ended ``SIGNOFF FAIL sardoal_dpd_1200: 29
passed; failed: rtl``, with 13 unpaired registers of the RTL (u_engine.in_flight, u_engine.u_queue.read_pointer and 8
more) and 135 next states differing through them. The grade's hand-off, run again after its sign-off report existed,
passed 8 of 8.

Checks not run or left open
---------------------------

* The grade's rtl check fails, on registers that differ from one full run to the next. The grade of release 1.4 is
  not signed off.
* ``make grade-figures`` was not run on these databases. ``make r14-paths`` and ``make grade-paths`` ran on the
  sign-off exports at the end: worst paths through the macros in func, setup +167.3 / +455.4 ps and hold +90.9 / +15.2
  ps (1.0625 GHz, SS / FF), setup +171.8 / +403.3 ps and hold +91.2 / +15.2 ps (grade); estimates, typical macro views.
* ``make release-1-4`` was not run as one chain; its parts were started by hand in the chain's order, three flow lanes
  at once at first, which is what ran out of memory.
* Local CI was not run at the commit of this record.
