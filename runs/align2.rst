align2: release 1.4's release run and hand-off, and the 1.2 GHz grade's ECO with the alignment filter
======================================================================================================

Run align1 laid out both levels of release 1.4 with the loop alignment filter. It signed off the 1.0625 GHz level with
``--record`` but left three things: its hand-off failed views-doc, no ``--release`` run compared the new record, and the
grade's ECO stopped in its last route at 2 router violations. This run takes them on the same build (align1's
databases, RTL and flow unchanged).

Release 1.4 at 1.0625 GHz
-------------------------

* ``make r14-release GRADE_FINAL_VARIANT=release_1_4_eco SIGNOFF_CORES=6`` on align1's ECO database, 09:38 to 10:37:

  .. code-block:: text

     SIGNOFF PASS sardoal_dpd_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS  record       34 of 34 items passed, 0 s
     PASS  bench        17 of 17 items passed, 1018 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

  The record check passes its 34 items against run align1's rows of runs/signoff.csv, and the bench's
  cold starts give the same figures as align1's (fit gain 31.2 / 30.5 / 31.3 dB, float distance -80.0 / -77.5 /
  -76.8 dB, error reduction 27.5 / 24.0 / 19.1 dB at latencies 41, 40.5 and 41.37).
* Hand-off (``make r14-handoff``): views-doc failed in align1 because the arc table always asked the func model for
  a setup arc of scan_in[4] to clk_root. The model writer relates no arc to clk_div2 or clk_div4, which are generated
  inside the block, and release 1.4's chain 4 starts on ``u_engine/row_buffer[424]`` (clk_div4), so the arc is not in
  the model. The table now takes the first chain from scan_in[4] that starts on a clk_root flop (scan_in[5] here,
  ``u_passthrough/west_data[0]``). The hand-off then passed 8 of 8 steps, and doc/release_1_4/views.rst is written
  from align1's views: func setup +27.837 / +163.121 / +235.720 ps in a fresh session, equal to sign-off's.
* Path classes (``make r14-paths``): func SS failed on one endpoint, ``u_actuator/u_bin/square_rows[56]/D``, +242.6 ps
  in both the full enumeration and the class queries but 0.222 fs apart, one step of the timer's single-precision
  times between 1.86 and 3.7 ns. With a tolerance of 1 fs all six sessions pass: worst func setup +27.8 ps at SS
  (pt_in_data to registers), +235.7 ps at FF; every class met.

The 1.2 GHz grade
-----------------

The grade's ECO kept align1's first two sessions (setup at SS from -13.2 ps to +3.0 ps, hold in mode func at FF from
-5.2 ps to +6.2 ps, in the ECO's own timing) and ran its last two again (``make grade-eco-route``):

* Hold in mode shift at FF, from -17.1 ps (28 misses) to +15.0 ps, then the route of every net again, at twelve
  threads (``GRADE_ECO_CORES``), 11:20 to 12:14. The first of these sessions was stopped at 09:55 by the kernel's
  out-of-memory killer, when a trial of the repair stage on the flow's database (16 GB) ran beside it (18 GB) and a
  sign-off run; the trial and the route are not to run together again. The router gave the same violation count at
  every iteration as align1's route at six threads: 46,365 at the first (8 minutes at twelve threads, 17 at six),
  601 at the fifth, 2 from the 19th. It stops at 24 iterations (``GRADE_ECO_ROUTE_ITER``), at two metal-spacing
  violations on M3 between VSS and the nets of two hold buffers beside the west edge (``hold9695`` and ``hold9587``,
  driving ``u_passthrough/west_data[95]`` and ``[19]``).
* Repair of those violations (``flow/eco/route_repair.tcl``, new): the wires of the two nets and of every signal net
  of at most 16 pins, other than clocks, on a cell within 1 um of either violation are removed (104 nets), and the
  router takes them with the rest of the wiring held. It went from 807 violations at the first iteration to 0 at the
  22nd, in 49 minutes at twelve threads, 12:18 to 13:12. Tried first on the flow's database with an intermediate
  report of the flow's route (32 violations, 420 nets), it ended at 0 in seven iterations.
* The variant's final report and GDS, and the period check of its SDC (833.333 ps), to 13:15.

.. image:: align2_grade_layout.png

Sign-off of the grade
---------------------

One full run with ``--record`` on the ECO's database (``grade_1200_eco``), eleven threads, from 13:15 to 13:54:

.. code-block:: text

   SIGNOFF PASS sardoal_dpd_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        60 of 60 items passed, 700 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  mutants      2 of 2 items passed, 2247 s
   PASS  gatesim      24 of 24 items passed, 2316 s

==================================  =============================  =============================
Figure                              release14_2 (no filter)        align2
==================================  =============================  =============================
setup, func SS / TT / FF            +47.0 / +170.1 / +223.3 ps     +5.3 / +119.2 / +176.5 ps
hold, func SS / TT / FF             +36.3 / +21.8 / +10.3 ps       +30.5 / +22.3 / +12.0 ps
hold, shift and capture             +16.7 / +15.8 / +11.7 ps       +28.6 / +20.8 / +12.1 ps
worst slew, capacitance             282.3 ps (FF), 20.9 fF         305.9 ps (SS), 20.6 of 23.04 fF
clock-pin slew                      39.1 ps                        47.2 ps
IR drop, power (estimates)          2.53%, 56.4 mW                 2.50%, 60.0 mW
placed cells, cell area             108,937, 13,622.3 um2          128,365, 16,114.5 um2
==================================  =============================  =============================

Synthesis gave 129,769 cells; routed utilization 63.2%, wire length 647,801 um; coverage 97.95% of lines and 96.85%
of branches; mutants 96.7% (control 100%), with the known survivor that ``make formal-tap`` proves equivalent.

Setup and hold at SS and FF are estimates, since the macros have typical views only. The worst setup path is
pt_in_data to its first registers (+5.3 ps at SS, ``make grade-paths``), the input budget that the ECO's setup session
repaired from -13.2 ps; next come the enable of the west pass-through gate (+11.8 ps) and of the clk_div2 capture
gate (+65.7 ps), and every register class keeps +76.6 ps or more at SS. The record's 32 rows of ``sardoal_dpd_1200``
in runs/signoff.csv are this run's.

Own checks, crossing table and capture analysis ran on the run's export and extraction while it went on:
``make grade-own`` 10 of 10 (skew at SS 23.6 / 52.6 / 66.7 / 10.0 ps for clk_root, clk_div2, clk_div4, clk_obs; at
crossing registers 29.5 and 30.9 ps; late insertion 320.0 / 344.9 / 353.5 ps; hold buffers 2.17% of cell area; SLVT
11.28% of cells; scan shift through all eight chains), ``make grade-crossings`` 3 of 3 (doc/grade_1200/crossings.rst
written again) and ``make grade-cap-analysis`` 4 of 4. ``make grade-paths`` passed its six sessions.

Integration figures
-------------------

``make grade-figures`` on this run's grade database, with release 1.4 at 1.0625 GHz (align1's database and chain file)
as the released level and release 1.4's flow database as the bad input, wrote the tables of the integration notes'
section Release 1.4. Its bad inputs failed as they must (the flow database's input buffers have no extracted wire; a
result without the write pointer's synchronizer is refused). Ports at SS: pt_in +5.3 ps against the grade's budget and
-52.0 ps against the 1.0625 GHz budget; every other port +135.7 ps or more. Synchronizer MTBF of both pointers at an
assumed tau of 50 ps: 5.77 years at 1.0625 GHz, 29.6 days at 1.2 GHz. Power 60.0 mW, 85.7 mA at 0.7 V (estimates).

Hand-off and release run of the grade
-------------------------------------

``make grade-handoff`` passed 8 of 8 steps (views; period check and its bad input; views check, with a fresh session
equal to sign-off's, func setup +5.279 ps at SS, and its bad input; model QA within 6.3 ps of flat timing and its bad
input; views document, doc/grade_1200/views.rst, whose scan input row is scan_in[5]). ``make grade-release`` on the
same database, ten threads, 14:02 to 14:46:

.. code-block:: text

   SIGNOFF PASS sardoal_dpd_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       34 of 34 items passed, 0 s

Checks not run or left open
---------------------------

* Release 1.4 starts at 60.9% of the core at both levels against the specification's 52% (signoff/pending), so it is
  not signed off, whatever the command's verdicts.
* ``make release-1-4`` was not run as one chain; the build of release14_2 gave release 1.0's and 1.1's databases, and
  align1 gave the grade's flow database and the ECO's first two sessions.
* The bench's runs take more than the 40 s that sign-off advises.
* The steady state after a second fit (design review, LA-3) is not run by the bench or the float reference.
* Local CI ran in a fresh clone with an empty HOME at ``bb51ea5`` (21 of 21 steps, 31 minutes); the commits after it
  change the ECO's make file, the run records and documents.
