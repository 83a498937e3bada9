Runs
====

Each row is one flow run of the full-size design (TAPS = 3). Up to trial4, setup slack is at the slow corner (SS) and
hold slack at the fast corner (FF), with ideal clocks and placement parasitics. From full1 on, both are sign-off's worst
over the modes and corners, with its own extraction; hold is the worst of SS, TT and FF. A record of each run that decided
something is in this folder, and runs/signoff.csv holds the figures of the last full sign-off run.

=========  ================  ==========================  =========  ===========  ==========  ========  ====  ===============
Run        RTL               Stage reached               WNS (ps)   TNS (ps)     Hold (ps)   Overflow  DRC   Cell area (um2)
=========  ================  ==========================  =========  ===========  ==========  ========  ====  ===============
trial2     fba4c9c (engine   global placement, stopped   -160       -906         -13         n/a       n/a   14,612
           shared CORDIC)    at detailed placement
                             (DPL-0033)
trial3     2fb9dda           detailed placement          +79        0            -15         n/a       n/a   15,377 with
                                                                                                             macros
trial4     2fb9dda           detailed placement (VT      +154       0            -11         n/a       n/a   15,377 with
                             recovery)                                                                       macros
full1      2fb9dda           GDS, full sign-off (own     +39.9      0            -71.9       0         0     13,519 cells,
                             clock scripts)                                      (shift SS)                  2,468 macros
eco1       2fb9dda           hold ECO on full1, GDS,     +38.5      0            +9.6 (func  0         0     13,571 cells,
                             full sign-off (OPEN: rtl)                           FF)                         2,468 macros
clean1     c793aae           make signoff from a clean   +35.7      0            +0.6 (func  0         0     13,639 cells,
                             checkout: GDS, hold ECO,                            FF)                         2,468 macros
                             full sign-off
clean2     c793aae +         make signoff: release 1.0   +36.3      0            +7.5 (func  0         0     13,643 cells,
           eco/swap_irq      again, then the swap_irq                            FF)                         2,468 macros
           patch             ECO and its sign-off
clean3     c793aae +         make signoff on a new       +36.3      0            +7.5 (func  0         0     13,643 cells,
           eco/swap_irq      machine: releases 1.0 and                           FF)                         2,468 macros
           patch             1.1 again; then release
                             1.2 (mode capture, no
                             layout change) and its
                             sign-off
clean4     c793aae +         make signoff from a clean   +36.3      0            +7.5 (func  0         0     13,643 cells,
           eco/swap_irq      checkout: releases 1.0,                             FF)                         2,468 macros
           patch             1.1 and 1.2 in one run
grade\_    c793aae +         release 1.1's routed        -97.1      -933.3       +7.5 (func  0         0     13,643 cells,
study1     eco/swap_irq      database timed at 833 ps                            FF)                         2,468 macros
(routed)   patch             (1.2 GHz grade), no change
grade\_    c793aae +         trial synthesis and         +16.0      0            +13.8 (SS,  n/a       n/a   16,223 with
study1     eco/swap_irq      placement at 833 ps, ideal                          ideal)                      macros
(trial)    patch             clocks
grade1     c793aae +         1.2 GHz grade: flow at 833  +35.0      0            +13.3 (FF)  0         0     13,601 cells,
           swap_irq +        ps, repair after                                                                2,468 macros
           grade_1200/       placement, two ECO rounds,
           rtl.patch         full sign-off (FAIL:
                             slew)
grade2     c793aae +         1.2 GHz grade from one      +36.4      0            +11.8 (FF)  0         0     13,618 cells,
           swap_irq +        commit (make grade-1200),                                                       2,468 macros
           grade_1200/       ECO, full sign-off; PASS
           rtl.patch         with --release
release\_  c793aae +         release 1.4 at 1.0625 GHz:  +57.6      0            +8.6 (func  0         0     13,625 cells,
14_1       swap_irq +        flow, repair after                                  FF)                         2,468 macros
(1.0625    release_1_4/      placement, second ECO,
GHz)       rtl.patch         full sign-off (FAIL: rtl)
release\_  c793aae +         1.2 GHz grade of release    +34.7      0            +11.6 (FF)  0         0     13,608 cells,
14_1       swap_irq +        1.4: flow, repair after                                                         2,468 macros
(1.2 GHz)  release_1_4 +     placement, second ECO,
           grade_1200        full sign-off (FAIL: rtl)
release\_  c793aae +         release 1.4 at 1.0625 GHz,  +23.2      0            +11.3       0         0     13,693 cells,
14_2       swap_irq +        four registers held in                              (shift FF)                  2,468 macros
(1.0625    release_1_4/      synthesis: flow, ECO,
GHz)       rtl.patch         PASS with --release
release\_  c793aae +         1.2 GHz grade of release    +47.0      0            +10.3       0         0     13,622 cells,
14_2       swap_irq +        1.4, four registers held:                           (func FF)                   2,468 macros
(1.2 GHz)  release_1_4 +     flow, ECO, PASS with
           grade_1200        --release
align1     c793aae +         eight-tap alignment         +142.1     0            n/a         n/a       n/a   19,300 with
(eight     swap_irq +        filter: synthesis at        (place,                                             macros
taps)      release_1_4 +     65.4%, placement,           SS)                                                 (Yosys)
           loop_align        stopped at the clock tree
align1     c793aae +         release 1.4 at 1.0625 GHz   +27.8      0            +11.4       0         0     16,092 cells,
(1.0625    swap_irq +        with the six-tap                                    (shift FF)                  2,468 macros
GHz)       release_1_4 +     alignment filter: flow,
           loop_align        ECO, PASS with --record
align1     c793aae +         1.2 GHz grade with the      +3.0 (ECO  0            +6.2 (ECO   0         2     n/a
(1.2 GHz)  swap_irq +        filter: flow, ECO stopped   estimate)               estimate)
           release_1_4 +     in its last route at 2
           loop_align +      router violations; not
           grade_1200        signed off
align2     c793aae +         release 1.4 at 1.0625 GHz   +27.8      0            +11.4       0         0     16,092 cells,
(1.0625    swap_irq +        on align1's database: PASS                          (shift FF)                  2,468 macros
GHz)       release_1_4 +     with --release, hand-off
           loop_align        8 of 8
align2     c793aae +         1.2 GHz grade with the      +5.3       0            +12.0       0         0     16,114 cells,
(1.2 GHz)  swap_irq +        filter: ECO's last route                            (func FF)                   2,468 macros
           release_1_4 +     and repair stage, PASS
           loop_align +      with --record
           grade_1200
=========  ================  ==========================  =========  ===========  ==========  ========  ====  ===============

Records: ``trial2.rst``, ``trial3.rst``, ``trial4.rst``, ``full1.rst``, ``eco1.rst``, ``clean1.rst``, ``swap1.rst``, ``clean2.rst``, ``capture1.rst`` (the capture-mode analysis), ``clean3.rst``, ``clean4.rst``, ``grade_study1.rst`` (the 1.2 GHz grade's timing study) ``grade1.rst`` (the grade's first full run) ``grade2.rst`` (the grade from one commit, signed off) ``release14_1.rst`` (release 1.4 at both levels) and ``release14_2.rst`` (release 1.4 again at both levels, with the
registers that synthesis merged held, signed off) ``align1.rst`` (release 1.4 with the loop alignment filter, its
eight-tap first synthesis and the six-tap layout of both levels) and ``align2.rst`` (release 1.4's release run and
hand-off, and the grade's ECO route, repair and sign-off). The synthesis before these runs, with the first engine (about 59,600 cells for
the engine alone), is recorded in ``doc/design_review.rst`` under DR-18; its placement was not completed.
