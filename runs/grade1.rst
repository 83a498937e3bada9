grade1: the 1.2 GHz grade through flow, ECO and sign-off
========================================================

The first full run of the grade ``sardoal_dpd_1200``, made in the development checkout, not from one commit. The flow
(``make grade-gds``) started at ``8a80ecc``. Its first tree step stopped on the hook's fault (``can't read
"::root_period"``), and the fix of ``30bc828`` was in place before the tree step was run again; synthesis, floorplan,
placement and the repair stage are ``8a80ecc``'s. Sign-off's timing of the flow's result ran at ``30bc828``. Two ECO
rounds followed, each from sign-off's export of the flow's result: the first at ``c5ca2a4`` (hold only), whose full
sign-off found the pins and slew faults below, and the second at ``9d9055d``, which is the result judged here. The
grade's flow ran at six threads, sign-off at ten.

.. image:: grade1_layout.png

Stages
------

=====================================  =========  ========================================================================
Stage                                  Minutes    Result
=====================================  =========  ========================================================================
synthesis                              6.6        108,414 cells; clk_root period 833.333 ps in every stage's SDC
floorplan, placement                   13.2       pins from release 1.1's table, 768 fixed; place check not run on it
repair after placement                 1.5        worst setup at SS (placement parasitics) +87.4 to +140.0 ps, SLVT 12.69
                                                  to 12.70%
clock tree, hold at FF                 9.8        capture gate enable -130.7 to +0.6 ps (12 cells resized); 3,146 hold
                                                  buffers at FF, hold +14.3 ps
global route                           7.1        overflow 0; worst setup +10.0 ps after its repair
detailed route, finish                 45.6       0 violations
sign-off timing of the flow's result   6          setup +32.2 ps (SS); hold -16.1 ps (shift and capture at FF, 42
                                                  endpoints at AXI4-Lite inputs), -0.06 ps (func at FF, one endpoint)
ECO, second round                      51         slew at SS: 5 buffers on 4 nets; hold func FF: 8 buffers; hold shift
                                                  FF: 732 buffers, margin 15 ps; full routing, 0 violations; 382 pins
                                                  set again from the table
full sign-off (--record)               41         ``SIGNOFF FAIL sardoal_dpd_1200 (not signed off): 27 passed; failed:
                                                  electrical; open: clocks``; 17 figures written to runs/signoff.csv
=====================================  =========  ========================================================================

The first ECO round (hold only) and its full sign-off ran from 19:35 to 21:12. That sign-off passed slack, drc, lvs,
routing, ir, power, equiv, rtl, bench and mutants, and failed three checks: ``frozen`` (382 pins 1 nm taller than
release 1.1's), ``electrical`` (slew at SS up to 337.4 ps on 8 pins) and ``clocks`` (clock-pin slew at TT 72.6 ps
against 60 on 25 pins). The second round fixed the first and part of the second.

Timing by class
---------------

The two planned fixes closed their paths. Worst setup of the flow's result at SS with sign-off's extraction:

================================================  ==================  ============================================
Path                                              grade_study1        grade1 (flow's result)
================================================  ==================  ============================================
rotator, CORDIC B stage 1 and 2                   -97.1 ps            +76.2 ps (``b_tag_q[0][4]`` to ``b_y_q[1]``)
enable of ``u_gate_div4_engine``                  -68.3 ps            off the worst list; ``fit_rows`` now ends at
                                                                      ``engine_active_q``, +140.6 ps
worst of all                                      -97.1 ps            +32.2 ps, pt_in_valid to the pass-through
                                                                      gate's enable (port budget 442.75 ps)
================================================  ==================  ============================================

Sign-off of the final database (``--record``), worst of each mode and corner:

==================  =================  =================  =================
Figure              SS                 TT                 FF
==================  =================  =================  =================
setup, func         +35.0 ps           +140.0 ps          +200.1 ps
hold, func          +27.2 ps           +21.7 ps           +13.3 ps
setup, shift and    +5,182.5 ps        +5,348.9 ps        +5,440.6 ps
capture
hold, shift and     +27.2 ps           +21.7 ps           +13.3 ps
capture
==================  =================  =================  =================

Other figures of that run: 108,200 placed cells (108,414 synthesized), cell area 13,601.3 um2, 54.7% utilization by
sign-off's measure, wire length 507,779 um, IR drop 2.54% at the scaled macro power (estimate, typical macro views),
power 56.4 mW at TT with 30.6 mW in the macros (estimate), clock-pin slew 72.5 ps at TT, DRC and LVS clean,
``frozen`` equal to release 1.1 in ports, pins, pin order and outline, ``equiv`` and ``rtl`` passed on the grade's RTL.

Own checks
----------

===============================  ========================================================================================
Check                            Result on the final database (sign-off's export and extraction)
===============================  ========================================================================================
``grade-own``                    9 of 10. Clock check fails on clk_div4 skew at SS, 81.6 ps against 80 (clk_root 57.1,
                                 clk_div2 69.4, clk_obs 4.1; insertion 345.0 / 363.9 / 344.1 ps against 350 / 420; pairs
                                 58.4 ps). Capture-mode trees, layout (hold buffers 2.45%, SLVT 12.65%), scan shift (8
                                 chains of 1,222 / 1,238 / 1,238 / 1,239 / 1,024 / 1,025 / 1,025 / 280, engine_active_q at
                                 chain 4 position 180) and the four-state reset simulation pass; every bad input fails
``grade-crossings``              3 of 3; the table states engine_active_q's window (doc/grade_1200/crossings.rst)
``grade-cap-analysis``           4 of 4; scan_en setup +3,476.8 ps at SS; capture hold +27.2 / +21.7 / +13.3 ps at SS / TT
                                 / FF, as sign-off reads it; both bad inputs refused
``grade-handoff``                views, period checks, ``models-qa`` and ``models-qa-bad`` pass; ``views-check`` fails: 5 of
                                 18 slack comparisons (setup only) differ from sign-off's by 1.09 to 1.69 ps against 1 ps,
                                 because the views read the flow's SPEF of the ECO database, whose escaped names leave
                                 the passthrough clock trees without wires; ``views-check-bad`` fails with it
===============================  ========================================================================================

What failed or was not run
--------------------------

* Sign-off is not ``SIGNOFF PASS``. Clock-pin slew at TT (72.6 ps against 60) comes from two leaves of the
  actuator's clk_root tree that carry the clock pins of fakeregfile_64x64 macros on top of 16 to 20 flops, because the
  tree hook hangs a macro's clock pin directly on a leaf within 20 um. Slew at SS (342.9 ps against 320) is the net from
  the scan_mode port buffer (BUFx4) to 16 loads, the SE pins of the divider gates among them, which the ECO's slew
  repair read under the limit. Both fixes need the flow or the ECO's routing run again. Both are in signoff/pending.
* clk_div4 skew at SS reads 81.6 ps in our clock check on sign-off's extraction, against 80.
* The run is not the one-commit chain; ``make grade-1200`` (with release 1.0 and 1.1 rebuilt beside it) was not run.
* The floorplan and scan check (``place-check``) was not run on the grade's placement.
* ``grade-figures`` ran on the final database; pt_in misses the 1.0625 GHz budget by 22.2 ps at SS (integration notes).
