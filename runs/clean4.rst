clean4: one make signoff of releases 1.0, 1.1 and 1.2 from a clean checkout
==========================================================================

The run is one ``make signoff SIGNOFF_CORES=10`` from a clean clone into an empty build/, from 09:00 to 13:10
(250 minutes). It started at ``8a79c7f`` (tag ``v1.2``). At 10:09, while the timing of the flow's result ran, the
checkout was brought to ``6e0f4a8`` and at 10:23 to ``81fee7c``. Those two commits change only files that later steps
read afresh (scripts/annotation_check.tcl, scripts/capture_paths.tcl, scripts/crossing_table.tcl,
scripts/clock_report.tcl, flow/capture_timing.mk, flow/crossings.mk, flow/swap_irq.mk, flow/views.mk). The flow, the
synthesis of release 1.1 and the recipe of ``make signoff`` are the same in all three commits. Every step after 10:23
therefore ran with the files of ``81fee7c``.

===========================================  ========================================================================
Stage (start)                                Result
===========================================  ========================================================================
flow and synthesis of release 1.1 (09:00)    GDS of release 1.0, swap_synth exit 0
timing of the flow's result (10:07)          fails on hold before the hold ECO, as in every clean run
hold ECO (10:10)                             as released
sign-off of release 1.0 (10:45)              ``SIGNOFF PASS sardoal_dpd: 29 passed; not applicable: frozen, antenna,
                                             rebuilt, levels, faults``; record 19 of 19 compared
own checks, hand-off of 1.0, ECO (11:17)     own checks 8 of 8, hand-off 6 of 6, swap ECO exit 0
sign-off of release 1.1 (11:37)              ``SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed; not applicable: antenna,
                                             rebuilt, levels, faults``; record 19 of 19 compared
own checks, hand-off of 1.1, sign-off of     own checks 8 of 8, hand-off 6 of 6; ``SIGNOFF PASS
1.2 (12:09)                                  sardoal_dpd_capture_timing: 29 passed; not applicable: frozen, antenna,
                                             rebuilt, levels, faults``; record 19 of 19 compared
own checks, hand-off, analysis 1.2 (12:40)   own checks 10 of 10, hand-off 6 of 6, capture analysis and its two bad
                                             inputs exit 0; ended 13:10
===========================================  ========================================================================

Every record check passed, so every figure in runs/signoff.csv came out as in clean3. The regenerated documents
(doc/views.rst, doc/release_1_1/views.rst, doc/release_1_2/views.rst, doc/crossings.rst, doc/release_1_1/crossings.rst)
differ from clean3's only in the run name, the commit and the database that they name; no figure changed.

Capture analysis: the SS difference traced
------------------------------------------

In clean3 the capture analysis read SS hold +32.3 ps against sign-off's +35.0 ps. The cause: the analysis read release
1.1's sign-off extraction onto the flow's database. In the flow's database the flat names of the passthrough clock trees
escape their '/' (``clkbuf_0_u_passthrough\/west_clk``), in sign-off's export and extraction they don't, so 64 nets of
those trees got no wire (STA-1650 warnings, which the script did not read). The launch clock of
``u_passthrough/west_data[22]`` then arrived 8.5 ps early, and its path to ``u_actuator/sample_stage[2][2]`` read
+32.3 ps where it has +41.8 ps. A probe with sign-off's export and both Liberty orders read +41.8 ps on that path and
+35.0 ps worst, so neither the Liberty order nor the reading order was the cause.

The fix, in ``6e0f4a8``:

- the capture analysis reads sign-off's export (build/signoff/swap_irq/layout/final.odb) with its extraction;
- the crossing table reads sign-off's export too, and the extraction with its own divider ('|'), as sign-off does;
  its figures did not change, since no crossing runs through the passthrough trees;
- scripts/annotation_check.tcl fails every driver with loads and no extracted wire, every partially annotated driver
  and every line of the timer's report that it can't read. The capture analysis, the crossing table and the clock check
  stop on it. ``cap-analysis-bad`` gives the analysis the flow's database and must see it fail.

Our analysis now equals sign-off's worst capture figures at every corner (clean4, ``make cap-analysis``):

==========================  =======================  =======================  =======================
Figure                      SS                       TT                       FF
==========================  =======================  =======================  =======================
worst capture hold          +35.0 (was +32.3)        +21.9                    +10.1
worst capture setup         +5,164.0                 +5,343.9                 +5,436.8
clk_root to clk_root hold   +37.9 (was +32.3)        +22.8                    +10.1 (was +13.5)
clk_root insertion, mean    336.7 (was 335.3)        243.8                    193.6 (was 192.6)
==========================  =======================  =======================  =======================

At FF the clk_root class now holds the worst capture hold (+10.1 ps, equal to clk_div2's), which the unannotated trees
had hidden. No class misses at any corner.

scan_en's distribution
----------------------

Sign-off holds scan_en by case analysis in both scan modes. From ``81fee7c`` the capture analysis lifts it after its
main figures and launches scan_en at the falling edge of clk_scan, at the reference register of the other ports. The
test protocol changes scan_en while clk_scan is low with no edge for at least one full period, so half a period for
setup is pessimistic. Every one of the 8,290 scan flop enables meets it::

  INFO SS scan_en setup: 8290 endpoints, 0 below 0, worst 3505.5 ps at u_actuator/sample_stage[1][22]$_SDFFE_PN0P_/SE (data arrival 6431.5 ps)
  INFO SS scan_en hold: 8290 endpoints, 0 below 0, worst 5053.0 ps at u_actuator/g_tap[0].u_tap/gain_i[6]$_SDFF_PN1_/SE (data arrival 5421.4 ps)
  INFO TT scan_en setup: 8290 endpoints, 0 below 0, worst 3767.0 ps
  INFO FF scan_en setup: 8290 endpoints, 0 below 0, worst 3908.2 ps
  INFO FF scan_en hold: 8290 endpoints, 0 below 0, worst 5040.9 ps

The bad input launches scan_en 4.5 ns after the falling edge, and the analysis fails it::

  FAIL FF scan_en setup: 8190 endpoints below 0, worst -591.8 ps

This is our analysis, not sign-off's: sign-off's configuration still holds scan_en by case analysis.

Left as found
-------------

The hold ECO of release 1.0 and the functional ECO of release 1.1 read sign-off's extraction onto the flow's database
in the same way, so their own timing saw the 64 passthrough clock tree nets without wires. Both stages are released as
they are, and sign-off judges their results with its own export and passes. They were not changed.
