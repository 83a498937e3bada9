align1: release 1.4 at both levels with the loop alignment filter
=================================================================

At a loop delay that is not a whole number of decimated samples, the swapped tables made the amplifier output worse
than no predistortion. The capture unit took the reference at a fixed clk_root phase, one dac_out sample at each
clk_div2 edge, and the rows paired observation samples with it only at whole decimated-sample lags (LOOP_DELAY and
ALIGN_OFFSET). clk_obs is not locked to clk_root, so the observation falls anywhere between two reference instants. The
least-squares fit then absorbs the remaining delay into the coefficients, and the actuator, whose taps sit at 0, 2 and
4 clk_root samples, applies it to the transmitted signal as a delay with distortion.

The fix takes each reference sample through a six-tap FIR filter over the full-rate dac_out samples around it, with
coefficients that firmware sets after measuring the delay to a fraction on a capture's windows (specification, section
Loop alignment). The RTL change is eco/loop_align/rtl.patch on release 1.4's sources, so both levels carry it, and this
run lays both out again from RTL.

.. image:: align1_layout.png

Float reference
---------------

``python3 model/loop.py alignment`` (model of ``56b195d``, six taps): normalized error of the amplifier output against
the transmitted signal after one fit from a cold start, test signal of the Convergence section (before: -28.9 dB).

=====  ============  =======================  ==========================
TAPS   Loop delay    Without alignment (dB)   With alignment (dB)
=====  ============  =======================  ==========================
3      18 (even)     -46.0, -59.0, -48.6      -46.0, -59.0, -48.6
3      19 (odd)      -4.9, -5.5, -4.8         -49.7, -50.2, -43.2
3      18.125        -16.9, -23.9, -18.3      -42.4, -58.2, -45.6
3      18.25         -10.6, -17.9, -14.4      -39.4, -56.7, -43.7
3      18.5          -1.0, -11.7, -7.7        -46.7, -52.7, -43.6
3      18.37         -8.6, -14.4, -12.2       -38.8, -55.0, -44.1
3      19.75         -15.5, -17.7, -16.9      -52.8, -59.7, -49.2
4      19 (odd)      -5.4, -5.7, -5.5         -58.2, -62.4, -59.0
4      18.125 to     -11.4 to -23.9           -55.6 to -63.4
       19.75
=====  ============  =======================  ==========================

Three seeds each. The measured delay is within 0.0005 clk_root samples of the true one at every delay; over 192 delays
from 16 to 20 samples it is within 0.0004. The first search, a grid of the fit residual alone, stopped in a false
minimum at 18.75 (measured 16.82, -26.1 dB); the search now starts from the correlation peak.

Filter size
-----------

The reviewed plan had eight taps with each product split into 16 x 9 and 16 x 8 partial products. Its first synthesis
gave the block 140,275 cells and 19,300 um2 against 108,300 cells and 15,530 um2, 65.4% of the core at the start
(placement repaired to +142.1 ps at 1.0625 GHz and +129.4 ps at 1.2 GHz, estimates). Six taps keep the filter's error on
the test signal at -66 dB and the float reference's figures; whole 16 x 16 products, built as radix-4 Booth multipliers
(``SARDOAL_SYNTH_BOOTH``), take 17,500 generic gates against 23,700 for the array and 29,700 for the eight split taps
(the filter alone, Yosys with ABC to simple gates). The run was stopped at the clock tree and started again.

==============================  =======================  =======================
Synthesis, 1.0625 GHz           eight taps, split        six taps, Booth
==============================  =======================  =======================
cells                           140,275                  129,560
area with macros                19,360 um2               18,011 um2
start utilization               65.4%                    60.9%
capture band cells              4,992 um2                3,616 um2
==============================  =======================  =======================

Benches
-------

* Capture unit (``make r14-unit``, eco/loop_align/unit.patch): 9 of 9 cases pass in 19 s, with the three filter cases
  compared bit for bit with ``model/capture.py``; the six old cases regenerate byte for byte. A model copy with the
  taps in reverse order fails align_late (101 errors), and an RTL copy with a 34-bit sum fails align_saturate.
* Top level (eco/loop_align/bench.patch): the ``capture`` run ends with three cold starts of the whole loop, clk_obs at
  exactly half the clk_root rate, the band-limited receiver at 41, 40.5 and 41.37 clk_root samples, the firmware
  alignment of the specification, and the three Convergence figures checked. ``signoff run ... --only
  lock,design,bench`` passed at both levels (twelve runs; the runs took 53 to 67 s together on the loaded machine,
  over the 40 s that sign-off advises, and about 47 s unloaded).

========  ============  ==========================================  ==========================================
Latency   Loop delay    Before the change (``+test=align``):        After (``capture`` run, release 1.4):
          measured      fit gain, float distance, error reduction   fit gain, float distance, error reduction
========  ============  ==========================================  ==========================================
41        33.000        16.1 dB, -37.2 dB, -24.0 dB                 31.2 dB, -80.0 dB, +27.5 dB
40.5      32.500        8.2 dB, -39.9 dB, -20.3 dB                  30.5 dB, -77.5 dB, +24.0 dB
41.37     33.370        12.8 dB, -39.3 dB, -21.0 dB                 31.3 dB, -76.8 dB, +19.1 dB
========  ============  ==========================================  ==========================================

Bars: fit gain at least 20 dB, float distance at most -40 dB, error reduction at least 6 dB. Before the change the
ALIGN_FILTER writes get SLVERR and every cold start fails. The measured delay equals the receiver's within 0.001
samples. At the bench's default clk_obs (0.53 ppm slow) step 4 of the firmware did not converge in four filter
settings, since the fraction moved 0.008 samples between the captures; the specification bounds clk_obs to 0.3 ppm.

* ``make r14-assert-bad`` passes (the FIFO's Gray check stops the bad copy), and the four-state reset simulation of
  release 1.4's sources passes. ``make grade-held-bad`` still stops on its held name, and ``make grade-booth-bad`` (new,
  in CI) sees synthesis stop in 8 s when a Booth module holds no multiplier.
* Before the layout went on, ``signoff run --only rtl`` on a scratch configuration with release 1.4's six-tap floorplan
  database passed in 820 s: every register paired, 1,090 of 28,321 compare points on random cycles (among them the
  filter's products, ``ref_filtered``), no difference.

Lanes
-----

Both lanes from 03:11 (release 1.4 at eight threads, the grade at six), on the build of release14_2, so release 1.1's
database (the start of ``[frozen]``) was not built again.

==========================  ==============  =====================================================================
Lane                        Start, end      Result
==========================  ==============  =====================================================================
release 1.4 flow            03:11, 05:13    122,534 placed cells; repair after placement +82.8 to +141.3 ps at
                                            SS (estimate); global route without overflow; detailed route 54
                                            minutes, 0 violations
grade flow                  03:11, 05:40    122,742 placed cells; repair after placement -57.7 to +132.9 ps;
                                            global route without overflow; detailed route 75 minutes, 0
                                            violations
release 1.4 flow timing     05:13, 05:22    setup +23.3 ps; hold shift and capture -9.4 ps (up to 91 misses)
grade flow timing           05:40, 05:50    setup -13.2 ps (pt_in_data[111], input budget); hold func FF
                                            -5.2 ps (1 miss), shift -17.5 ps
release 1.4 ECO             05:22, 06:34    setup +23.3 to +23.4 ps; hold func +3.8 to +6.1 ps; hold shift
                                            -10.0 ps (99 misses) to +15.0 ps; 0 router violations
grade ECO                   05:50,          setup -13.2 to +3.0 ps; hold func -5.2 to +6.2 ps; hold shift
                                            -17.1 ps (28 misses) to +15.0 ps; route of every net at 2
                                            violations (M3 spacing) after 43 iterations, stopped
==========================  ==============  =====================================================================

Release 1.4's ECO bad input (the flow's own database) stopped the annotation check, as it must (``r14-eco-bad``).

Sign-off of release 1.4 at 1.0625 GHz
-------------------------------------

One full run with ``--record`` on the ECO's database (``release_1_4_eco``), eight threads, from 06:35 to 07:31:

.. code-block:: text

   SIGNOFF PASS sardoal_dpd_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  bench        17 of 17 items passed, 435 s
         note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 2403 s
         note: not a full proof: 1088 of 28321 compare points rest on 20000 random cycles
   PASS  slack        60 of 60 items passed, 945 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared

==================================  =============================  =============================
Figure                              release14_2 (no filter)        align1
==================================  =============================  =============================
setup, func SS / TT / FF            +23.2 / +156.2 / +229.2 ps     +27.8 / +163.1 / +235.7 ps
hold, func SS / TT / FF             +32.7 / +22.6 / +13.9 ps       +31.5 / +22.6 / +12.3 ps
hold, shift and capture             +32.7 / +17.1 / +11.3 ps       +15.9 / +17.8 / +11.4 ps
worst slew, clock-pin slew          299.3 ps, 36.1 ps              266.2 ps (SS), 36.8 ps
IR drop, power (estimates)          2.24%, 49.7 mW                 2.23%, 52.2 mW
synthesized, placed cells           108,294, 108,957               129,554, 128,181
cell area, routed utilization       13,693.5 um2, 55.1%            16,092.3 um2, 63.2%
wire length                         519,145 um                     637,514 um
coverage (lines, branches)          97.9%, 97.0%                   97.9%, 96.8%
mutants (all, control)              96.7%, 100%                    96.7%, 100%
==================================  =============================  =============================

Setup and hold at SS and FF are estimates, since the macros have typical views only. The rtl check pairs every
register; the filter's product and output registers are among the points left to the random runs, as the
rotator's are, since the Booth trees are not proved equal to the RTL's products within the solver's effort. The
mutant run leaves the known survivor (the tap's interpolation sum, bit 0), which ``make formal-tap`` proves equivalent.

Own checks, crossing table and capture analysis ran on this run's export and extraction while the run went on:
``make r14-own`` 10 of 10 (skew at SS 31.0 / 61.3 / 45.9 / 17.9 ps; at crossing registers 47.3 and 32.2 ps; late
insertion 320.8 / 333.9 / 349.1 ps; hold buffers 2.19% of cell area; SLVT 1.62% of cells; scan shift through all
eight chains), ``make r14-crossings`` 2 of 2 and ``make r14-cap-analysis`` 4 of 4. The hand-off (``make r14-handoff``,
07:31 to 08:12) passed 7 of 8 steps and failed views-doc, whose arc table finds no setup arc of scan_in[4] to clk_root
in the Liberty models at SS, TT and FF (``FAIL SS scan_in[4] setup clk_root: the model's arc is missing``); the cause
is not yet read. ``make r14-paths`` did not run.

The 1.2 GHz grade
-----------------

The grade's flow ran without overflow and ended with 0 router violations, and its ECO repaired setup from -13.2 ps
(pt_in_data[111], input budget) to +3.0 ps, hold in mode func from -5.2 ps to +6.2 ps and hold in mode shift from
-17.1 ps (28 misses) to +15.0 ps, in the ECO's own timing (estimates). Its last session routes every net again; that
route went from 46,365 violations to 2 (metal spacing on M3) by the 19th iteration and was still at 2 after 43
iterations when the session ended, so the grade has no final database and no sign-off in this run.

Checks not run or left open
---------------------------

* The grade with the filter is not signed off in this run (above).
* No ``--release`` run of release 1.4 at 1.0625 GHz compared the new record; its hand-off fails views-doc (above).
* ``make release-1-4`` was not run as one chain; the build of release14_2 gave release 1.0's and 1.1's databases.
* The bench's runs take more than the 40 s that sign-off advises.
* The steady state after a second fit, where the filter's error rises to about that of a 0.005-sample misalignment
  (design review, LA-3), is not run by the bench or the float reference.
