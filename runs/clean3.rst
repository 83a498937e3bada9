clean3: releases 1.0 and 1.1 rebuilt on a new machine, then release 1.2 on the same build
=========================================================================================

The machine had been replaced and build/ was empty. The run is one ``make signoff SIGNOFF_CORES=10`` from a clean
checkout of ``d652ef8`` (tag ``v1.1``) into an empty build/, from 03:15 to 06:48 (213 minutes). Release 1.2 was
written while it ran. When it had ended, the same checkout was brought to ``475a0bb``, which leaves every file of the
1.0 and 1.1 stages as it was, and ``make cap-stage SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran the release 1.2 stage
on the same build. ``signoff run --release`` ran on each configuration of the same build beside it.

===========================================  ========================================================================
Stage (start)                                Result
===========================================  ========================================================================
flow and synthesis of release 1.1 (03:15)    GDS of release 1.0
timing of the flow's result (04:22)          fails on hold before the hold ECO, as in clean1 and clean2
hold ECO (04:25)                             as released
sign-off of release 1.0 (05:00)              ``SIGNOFF PASS sardoal_dpd: 29 passed; not applicable: frozen, antenna,
                                             rebuilt, levels, faults``; record compared with runs/signoff.csv
own checks, hand-off of 1.0, ECO (05:34)     own checks 8 of 8, hand-off 6 of 6; ECO stage exit 0 with the lines of
                                             swap1 (33 patch cells, 2 hold buffers in func, none in shift)
sign-off of release 1.1 (05:56)              ``SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed; not applicable: antenna,
                                             rebuilt, levels, faults``; record compared with runs/signoff.csv
own checks and hand-off of 1.1 (06:29)       own checks 8 of 8, hand-off 6 of 6
sign-off of 1.2 at ``475a0bb`` (06:48)       ``SIGNOFF PASS sardoal_dpd_capture_timing: 28 passed; not applicable:
                                             frozen, antenna, rebuilt, levels, faults, record``; 39 of 39 goals
own checks, hand-off, analysis 1.2 (07:27)   own checks 10 of 10, hand-off 6 of 6, capture analysis exit 0; ended
                                             07:59
===========================================  ========================================================================

The record check passed on both earlier configurations, so every recorded figure of releases 1.0 and 1.1 came out as in
clean2. Release 1.1's views document (doc/release_1_1/views.rst) was written again by this run, and the wording of the
netlist row and the run name were then corrected at ``475a0bb`` and the document regenerated from the same views.

Release 1.2 sign-off
--------------------

The database is release 1.1's file. Mode ``capture`` adds 17,299 timed endpoints and three case analyses::

  figures: setup_slack_ns=0.036344 hold_slack_ns=0.007522 timed_endpoints=51910 exceptions=14
  hold_slack_capture_SS_ns 0.035001  hold_slack_capture_TT_ns 0.021898  hold_slack_capture_FF_ns 0.010115
  setup_slack_capture_SS_ns 5.164041 setup_slack_capture_TT_ns 5.343913 setup_slack_capture_FF_ns 5.43677

====================================  ========================  ===============================
Figure (sign-off)                     Release 1.1 (clean3)      Release 1.2 (clean3)
====================================  ========================  ===============================
setup func SS / TT / FF (ps)          +36.3 / +233.1 / +281.3   same
hold func SS / TT / FF (ps)           +32.1 / +21.9 / +7.5      same
hold shift SS / TT / FF (ps)          +35.0 / +21.9 / +10.1     same
setup capture SS / TT / FF (ps)       not timed                 +5,164.0 / +5,343.9 / +5,436.8
hold capture SS / TT / FF (ps)        not timed                 +35.0 / +21.9 / +10.1
timed endpoints                       34,611                    51,910
exceptions, case analysis included    11                        14
====================================  ========================  ===============================

Capture's worst slacks equal shift's at every corner. At FF the worst hold path in capture is a data input of the
observation buffer (``u_capture/obs_wdata[63]`` into ``u_capture_port/u_obs_ram/u_ram``), which is no scan cell, so
scan_en does not change it, and the worst setup is an input port's budget. Our capture analysis (runs/capture1.rst)
reads the same worst hold at TT and FF (+21.9, +10.1 ps) and 2.7 ps less at SS (+32.3 ps on a clk_root path against
sign-off's +35.0). The difference was not traced. The analysis reads the kit's Liberty in its own order, as our other
timing scripts do, where sign-off reads its own list, so it errs on the safe side here.

Release runs
------------

``signoff run CONFIG --release`` on the same build, each with its own --out, compared every figure with
runs/signoff.csv and ended:

- release 1.0: ``SIGNOFF PASS sardoal_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- release 1.1: ``SIGNOFF PASS sardoal_dpd_swap_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- release 1.2: ``SIGNOFF PASS sardoal_dpd_capture_timing: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``, with the row ``models_axi_clock`` in signoff/pending, whose key is the project's own

There is no picture of ECO cells, since release 1.2 adds none; the layout is release 1.1's (runs/eco_fence_swap1.png).

Not run
-------

A single ``make signoff`` from a clean checkout of the release 1.2 commit. Releases 1.0 and 1.1 came from ``d652ef8``
and release 1.2 from a later commit on the same build, so the rebuild of all three in one run is still owed. CI was not
run by hand on these commits.
