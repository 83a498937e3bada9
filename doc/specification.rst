Sardoal-DPD specification
=========================

Sardoal-DPD is the transmit predistortion block of an E-band backhaul radio SoC. It takes one complex 16-bit sample per
clk_root cycle (1.0625 GS/s), multiplies the sample and its delayed copies by complex gains that are looked up by amplitude,
and sends the sum to the DAC. In the background it captures the DAC samples and the power amplifier output seen by the
observation receiver, fits 14 coefficients by QR-RLS and rewrites the gain tables. The block also carries the demodulator's
256-bit soft-bit bus to the LDPC decoder through two register stages. The SoC has two transmit chains, one per polarization,
and places two copies of this hard block.

Levels and modes
----------------

We harden one flat level. The top module, the flow design and the sign-off configuration are all named ``sardoal_dpd``.
The only parameter is ``TAPS``, the number of memory taps, which is 3 by default and may be set to 4. It is fixed once, after
the first synthesis, to whichever value comes nearest the cell estimate below. A fourth tap adds a fourth table macro and
spreads the 14 coefficients 4, 4, 3, 3 instead of 5, 5, 4. The throughput is the same for both values.

======== =========== ================================================== ==================================
Mode     Name        Clocks                                             Held by case analysis
======== =========== ================================================== ==================================
Normal   ``func``    clk_root, clk_div2, clk_div4, axi_aclk, clk_obs     scan_mode = 0, scan_en = 0
Shift    ``shift``   clk_scan on every register                         scan_mode = 1, scan_en = 1
Capture  ``capture`` clk_scan on every register                         scan_mode = 1, scan_en = 0
======== =========== ================================================== ==================================

In shift mode the two clock multiplexers select clk_scan and the test enable of every clock gate (scan_mode) bypasses the
divider. All registers then shift on clk_scan.

Capture mode is the other half of a stuck-at test. scan_mode stays at 1, so the multiplexers and the open clock gates
still put clk_scan on every register, and with scan_en at 0 each scan flop takes its functional D input on the capture
edge. clk_scan runs at 100 MHz, the test clock of the specification, in capture as in shift. Both resets, rst_n and
obs_rst_n, are held released (high) for the whole test, shift and capture alike. With scan_mode at 1 the reset
synchronizers pass their input straight through, so a reset pulse in capture would reach the registers without
resynchronization, and the test never gives one. The limits are those of shift: 8 ps of hold uncertainty, 3% of the
period (300 ps) for setup, and 40% of the period outside the block at every port.

In capture every path between two registers is a path inside clk_scan, including those that are crossings in ``func``.
The clk_obs registers and the clk_div2 read side of the observation FIFO then capture from each other on the same edge,
through clock trees that were built for ``func``, where those paths are asynchronous. Their hold is timed in capture like
any other.

Function and latency
--------------------

Forward path
~~~~~~~~~~~~

Tap m (0 to TAPS-1) multiplies x(n-2m) by a gain G_m taken at the amplitude of x(n-2m), and the output is the sum over the taps, rounded and saturated to 16 bits.
The taps are two samples apart because the observation path runs at half the sample rate and the fit can only resolve
memory at that spacing. The gain G_m is read from a 32-bin table and interpolated linearly inside the bin. We never take a
square root. The power p = I² + Q² is compared with the 31 squared bin edges, and the fraction inside the bin is taken from
p with a per-bin reciprocal while the table is read. The bit-exact arithmetic is given in doc/actuator.rst.

The forward latency is 13 clk_root cycles, one below the limit of 14. A sample presented on tx_in in cycle c appears on
dac_out in cycle c + 13, with dac_out_valid following tx_in_valid by the same 13 cycles. The latency is fixed because the loop
alignment below depends on it. No stage may be added to absorb wire delay. The stages are:

====== ==============================================================================================
Edge   Stage
====== ==============================================================================================
1      tx_in register at the west edge
2, 3   power p (two 16 x 16 squares and their sum)
4      bin register, which drives the table address pins; taps 1 to 3 use bins delayed by 2m cycles
5      table read (macro clock to output 218 ps)
6      table data register, loaded straight from the macro pins
7, 8   interpolation, gain + slope x fraction (two real 16 x 11 products per tap)
9-11   complex product x(n-2m) g (four real 16 x 16 products per tap)
12     sum over the taps
13     rounding, saturation and the dac_out register
====== ==============================================================================================

Until the first table swap after reset the flag ``tables_valid`` is clear and the actuator uses unity gain on tap 0 and
zero on the others. dac_out then equals tx_in delayed by 13 cycles and random macro contents cannot reach the DAC.

Pass-through
~~~~~~~~~~~~

pt_in_data and pt_in_valid pass through exactly two clk_root registers, one at the west edge and one at the east edge, and
pt_out follows pt_in by exactly 2 cycles. The downstream decoder fixes this latency, which is why the 256 wires between the
two stages get their own routing corridor. The data registers load only when their valid is set, and pt_out_data holds its
last value while pt_out_valid is low.

Loop alignment
~~~~~~~~~~~~~~

The capture unit records the dac_out data register (not tx_in), and the reference therefore includes the 13-cycle forward
latency. The observation receiver samples the amplifier output on clk_obs, which is not locked to clk_root, so an
observation sample can fall anywhere between two dac_out samples, and the fraction moves with the phase of clk_obs. The
fit needs the reference at the instant of each observation sample. Any remaining delay is absorbed into the coefficients,
and the actuator then applies it to the transmitted signal. In the float reference (model/loop.py) an error of 1/64 of
a clk_root sample costs about 8 dB of the corrected error, so the alignment is held to about 1/200 of a sample.

The delay from the DAC through the power amplifier, the observation receiver and the observation FIFO is removed in
three steps. LOOP_DELAY sets, in decimated samples, where the observation write starts relative to the reference write,
and the observation write starts eight samples early so that the FIFO latency, which moves by one sample with the phase
of clk_obs, stays inside the window. The alignment filter takes the reference at any instant within two clk_root samples
of the decimation phase, so firmware can move it by the fraction of the delay. ALIGN_OFFSET (0 to 31, nominally 8)
then picks the aligned observation sample for each reference sample when rows are generated. A row for reference
index i uses the observation samples at i + ALIGN_OFFSET - m for tap m, and rows exist only where i + ALIGN_OFFSET is
below 512. Rows start only on COMMAND.rows_start, which firmware writes after the offset. A row cannot be built with the
previous capture's offset.

Alignment filter
^^^^^^^^^^^^^^^^

Reference sample i of a capture is a six-tap FIR filter over the dac_out samples around clk_root edge m(i) = n0 + 2i +
1, where n0 is the clk_root edge of the capture's command edge. With v(n) the dac_out value loaded at clk_root edge n
and h(j) the coefficients in ALIGN_FILTER0 to ALIGN_FILTER2 (signed, Q2.14), each part is

.. code-block:: none

   r(i) = sat16((sum over j = 0 .. 5 of h(j) v(m(i) + 3 - j) + 2^13) >>> 14)

The reset values give h(3) = 1 and zero for the other taps, so r(i) = v(m(i)), the plain decimated dac_out. To take the
reference at instant m(i) + c, with c in clk_root samples and -0.5 < c <= 1.5, firmware loads the least-squares
interpolator for the band of +-0.2 of the clk_root rate, rounded to Q2.14:

.. code-block:: none

   h = R^-1 g(c),   R(j, k) = sinc(0.4 (p(j) - p(k))),   g(j) = sinc(0.4 (p(j) - c)),   p(j) = 3 - j

where sinc(x) = sin(pi x) / (pi x). R depends only on the tap positions, but its condition number is 3.1e4, so the
solution must be computed in double precision (in single precision the coefficients are off by about 10 LSB). For
c = 0.5 the coefficients are 302, -1873, 9767, 9767, -1873 and 302 (h(0) to h(5), in units of 2^-14). Over the whole
range of c they lie between -4,318 and 16,602, and their sum of magnitudes is at most 1.64, so a full-scale input of
alternating sign can saturate r(i). On the test signal the filter's error against an ideal band-limited delay is
-66 dB at the ends of the range of c and -68 dB at c = 0.5. Six taps are enough for this, and the eight that the float
reference was first tried with cost a third more area for -75 dB.

ALIGN_FILTER0 to ALIGN_FILTER2 are refused (SLVERR) while a capture runs, so every sample of a capture uses the same
coefficients.

Firmware alignment
^^^^^^^^^^^^^^^^^^

Firmware measures the delay on each capture's windows and sets the filter and ALIGN_OFFSET from it:

1. Capture and read both windows. Find the whole lag L (0 to 31) that maximizes the magnitude of the cross-correlation
   of the observation window against the reference window.
2. Find the lag to a fraction. For a candidate lag t in decimated samples, interpolate the reference window to
   r(k - t) with the same least-squares formula at the decimated rate (band +-0.36 of the decimated rate, 16 taps at
   positions -7 to 8 around sample k - floor(t), for the instant floor(t) - t, in double precision). Over observation samples 40 to 469, the normalized
   cross-correlation of the observation with r(k - t), on the grid from L - 0.75 to L + 0.75 in steps of 0.05, peaks
   at t0, within about 0.03 of the lag. Then fit the observation samples as a linear combination of r and r |r|^2,
   each at lags 0, 1 and 2 (six complex unknowns), and search the t with the least residual from t0 - 0.1 to
   t0 + 0.1 by golden-section search to 0.001. The correlation peak alone is not enough, because the amplifier's own
   memory moves it by 0.03 to 0.05 of a clk_root sample. A fit without the cubic terms is pulled by up to 0.011
   samples by the amplifier's compression, and a search of the residual over the whole grid can stop in a false
   minimum near a half-sample offset, where the fit's own lags interpolate.
3. With c_old the filter's instant during that capture, the loop delay is D = 2t - c_old clk_root samples. Set
   A = floor((D + 1.5) / 2) and c = 2A - D, write the filter for c, and capture again. If A falls outside 2 to 29,
   move LOOP_DELAY by A - 8 first, so the lag returns to about 8 and the search stays inside the window.
4. Run steps 1 and 2 on the new capture. Step 1 gives the whole lag, which can differ from A by one because the FIFO
   latency moves between captures. If the fraction 2t - 2L is within 0.005 clk_root samples of 0, write L to
   ALIGN_OFFSET and start the rows. Otherwise go back to step 3 with this capture.

Firmware checks every capture that feeds rows this way, so the rows are always formed from a capture whose own windows
confirm the alignment.

The alignment assumes that the fraction does not move between the capture on which firmware measures it and the capture
that feeds the rows. A frequency offset of clk_obs against half the clk_root rate moves the fraction by 0.001 clk_root
samples per ppm and microsecond. Reading the windows between the two captures takes about 15 us at the testbench's
AXI rate, so step 4's bar of 0.005 samples holds only below about 0.3 ppm, and clk_obs must come from the same reference
as clk_root. The integration notes (section Clocks) give the consequence for the synchronizers of the observation FIFO.

The filter is exact only for the band of +-0.2 of the clk_root rate. After a fit, the predistorted dac_out has some
power beyond it, and the filter's error against the true instant rises to about the error of a 0.005-sample
misalignment. The Convergence figures are for the first fit from a cold start, where the reference is the band-limited
test signal.

Coefficient engine rate
~~~~~~~~~~~~~~~~~~~~~~~

The engine must absorb one row in at most 240 clk_div4 cycles. A pipelined complex Givens rotator does the work, with
the 91 off-diagonal complex entries of R and the 14 entries of the right-hand side z in one single-port 128x64 macro,
and each row needs 210 port cycles (one read and one write per entry). At SS a 34-bit vectoring CORDIC iteration takes
about 410 ps, so a 3,765 ps clk_div4 stage holds seven iterations and the rotator latency D is about 13 cycles.
Processed one after another, the 14 steps of a row would need 14 (D + 1) = 196 cycles plus the fill, which lands on the
limit. Rows are therefore overlapped, and the rate is then set by the real CORDIC of the Givens step (CORDIC B), which
the real and imaginary parts share. It takes two cycles for every element but the leading one of each step, 224 cycles a
row, which is about 7% under the limit and leaves the port's 210 cycles inside it. The schedule and the exact value of D
are in doc/engine.rst. The capture unit must produce a row in at most 100 clk_div2 cycles (50 clk_div4 cycles), well
inside the engine's rate.

Convergence
~~~~~~~~~~~

The loop is checked end to end against a power amplifier model with memory at two-sample spacing. Three figures are
required from one fit of at least 300 rows with FORGET_K 15, for every realization of the test signal. On the fitted
rows, the engine's coefficients must bring the residual at least 20 dB (a factor of 100 in power) below the uncorrected
residual, and must come within -40 dB of a float fit of the same rows. At the amplifier output, the tables swapped in
by that fit must reduce the normalized error against the transmitted signal by at least 6 dB. A fit of fewer rows sees
few samples at high amplitude, where its fifth-order terms can extrapolate poorly: for some realizations the error then
falls by less than 6 dB while the residual stays far below the uncorrected one. The float reference model/loop.py
computes the same figures for three and four taps.

The residual, the uncorrected residual and the distance to the float fit are sums over the N fitted rows, with row n
weighted by lambda^(N-1-n) (lambda = 1 - 2^-FORGET_K), and each is taken relative to the weighted sum of ``|d|^2``.
For a row u of basis terms, its desired sample d and coefficients a, the residual is ``|d - u a|^2``. The uncorrected
residual takes a as 1 for tap 0, order 1, and 0 for every other coefficient. The distance to the float fit is
``|u (a - a_float)|^2``, where a_float is the weighted least-squares fit of the same rows.

The amplifier model (model/pa.py) is a memory polynomial of orders k = 1, 3 and 5 at x(n), x(n-2) and x(n-4), with
full scale 1.0. Input x(n-2m) adds ``c x(n-2m) |x(n-2m)|^(k-1)`` for each order k, with these coefficients c:

============ ================ ================ ================
Input        Order 1          Order 3          Order 5
============ ================ ================ ================
x(n)         1.0              -0.10 + 0.04j    -0.03 - 0.01j
x(n-2)       0.04 - 0.03j     -0.02 + 0.01j    0.005
x(n-4)       -0.015 + 0.01j   0.008 - 0.004j   0
============ ================ ================ ================

The test signal is complex noise with a flat spectrum over +-0.15 of the clk_root rate (0.3 of it in all), scaled to
an RMS level of 0.27 of full scale and then clipped at an amplitude of 0.8.

The three figures must hold at every loop delay, whole or fractional, and at every phase of clk_obs. The observation
receiver is modelled as taking, at each clk_obs edge, the amplifier output at the edge time less the receiver latency,
interpolated between the clk_root samples as a band-limited signal. The testbench's ``capture`` run ends with cold
starts of the loop after the firmware alignment at receiver latencies of 41, 40.5 and 41.37 clk_root samples (an odd
number, a half and an arbitrary fraction), with clk_obs at exactly half the clk_root rate, and its ``workload`` run fits
at a whole even delay. The float reference (``python3 model/loop.py alignment``) runs whole, half, quarter, eighth and
other fractional delays for three and four taps. Both check the three figures on fixed realizations of the test signal
with fewer rows than the rule's 300: 150 rows with FORGET_K 15 in the cold starts and the float reference, and 128 rows
with FORGET_K 8 in the ``workload`` run.

Units
-----

============================ ================== ========== ================= ==================================================
Unit                         Module             Clock      Cells (estimate)  Macros
============================ ================== ========== ================= ==================================================
Actuator                     dpd_actuator       clk_root   23,000            TAPS x dpd_table_ram (fakeregfile_64x64)
Capture and basis            dpd_capture        clk_div2   5,000             2 x dpd_capture_ram (fakeram_256x64)
Coefficient engine           dpd_engine         clk_div4   14,000            1 x dpd_rfactor_ram (fakeram7_128x64)
Registers, observation FIFO  dpd_regs,          clk_div2,  4,000             none
                             dpd_obs_fifo       clk_obs
Pass-through                 dpd_passthrough    clk_root   1,000             none
Clocks and resets            dpd_clocks         all        300               none
============================ ================== ========== ================= ==================================================

The total is about 48,000 placed cells with TAPS = 3. The sign-off ceiling is twice this estimate, because synthesis
settings alone move the count by half. The alignment filter of release 1.4 adds about 21,000 cells to the capture unit
(synthesis at 1.0625 GHz: 129,560 cells against 108,300 before it), so the utilization at the start rises from 52.5% to
60.9% of the fixed core. Clock gates, synchronizers, clock multiplexers and memories appear only inside our
own wrappers (dpd_clock_gate, dpd_sync, dpd_reset_sync, dpd_clock_mux and the three RAM wrappers).

==================== ============= =============== ============================== ======================================
Macro                Size (um)     Area (um²)      Clocks                         Use
==================== ============= =============== ============================== ======================================
fakeregfile_64x64    8.36 x 28.0   234.1 each      read clk_root, write clk_div4  gain table, two halves of 32 bins
fakeram_256x64       16.72 x 42.0  702.2 each      clk_div2                       reference and observation buffers
fakeram7_128x64      16.72 x 21.6  361.2           clk_div4                       off-diagonal R and coefficients
==================== ============= =============== ============================== ======================================

With three taps the six macros cover 2,468 um². The macro Liberty views are typical only, and any figure that depends on
them is an estimate until a characterized view exists.

Unit detail is in the following documents: doc/interface.rst (ports, registers and handshakes), doc/actuator.rst,
doc/capture.rst, doc/engine.rst and doc/clocks.rst.

Clocks
------

=========== ================================ ============= ================== =============================================
Clock       Source                           Period (ps)   Setup unc. (ps)    Notes
=========== ================================ ============= ================== =============================================
clk_root    port, south edge                 941.176       28.24              master, from the transmit PLL
clk_div2    divider gates on clk_core        1,882.353     56.47              rising edges fall on clk_root edges
clk_div4    divider gates on clk_core        3,764.706     112.94             every edge is also a clk_div2 edge
axi_aclk    output port, south edge          1,882.353     56.47              clk_div2 forwarded to the control bridge
clk_obs     port, north edge                 1,882.353     56.47              asynchronous to all others
clk_scan    port, south edge                 10,000        300                shift and capture modes only
=========== ================================ ============= ================== =============================================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps for all clocks. Each corner carries a 5% derate on
cells and nets, and 10% on the macros.

The divided clocks are gated copies of clk_root, not register outputs. A 2-bit counter ``phase`` on clk_core drives the
enables of four clock gates (clk_div2_free, clk_div2_capture, clk_div4_free and clk_div4_engine), and each rising edge of a
divided clock therefore falls on a clk_root edge. The capture and engine gates also need their unit's activity or reset,
and all four gates are closed while the clk_root reset copy ``root_reset`` is set. doc/clocks.rst gives the enables and the gate
timing.

Crossings
~~~~~~~~~

====================== ============================================== ===============================================
Crossing               Signals                                        Timing
====================== ============================================== ===============================================
clk_root to clk_div2   reference samples (dac_out and the value       one clk_root period
                       before it), tables_valid, bank
clk_div4 to clk_root   swap_request (toggle)                          one clk_root period
clk_root to clk_div4   swap_ack (toggle)                              one clk_root period
clk_div2 to clk_div4   rows, settings, host requests (toggle)         two clk_root periods, counted on shared edges
clk_div4 to clk_div2   row ready, status, host acknowledge (toggle)   two clk_root periods, acted on at shared edges
clk_obs to clk_div2    FIFO write pointer (Gray), overflow toggle,    dpd_sync, bounded by set_max_delay 941 ps;
                       flush-done toggle, flush point                 the flush point is read only at flush done
clk_div2 to clk_obs    FIFO pop count (Gray), flush request toggle    dpd_sync, bounded by set_max_delay 941 ps
====================== ============================================== ===============================================

No multicycle path is planned, since the default relations of the generated clocks already give two clk_root periods
between clk_div2 and clk_div4. A "shared edge" is a clk_div2 edge that is also a clk_div4 edge, and the clk_div2 logic
recognizes it by ``div4_edge``, the counter bit phase[1] read from clk_root. A handshake between the two divided clocks
counts a transfer only on shared edges. No transfer is then taken twice or lost.

Between clk_obs and clk_div2 two Gray counts and three toggles cross, each through two flops, and each count changes by
exactly one step at an edge, a flush included. Two flops tolerate a resolution time of at least a full clock cycle
("Synchronization approaches", section Synchronizers; "Lecture 13: Synchronization in Synchronous / Asynchronous Systems",
section Recommended Synchronizer Design). The bound of one clk_root period on the pointer bits keeps their spread well
inside one cycle of the receiving clock, and a pointer cannot be seen between two values. The flush point is a 4-bit word
that the write side loads one clk_obs cycle before it toggles flush done and holds until the next flush. The read side
takes it only at the flush-done event, so it is stable for at least two clk_div2 cycles when it is read.

Resets
------

Resets are asserted asynchronously and released synchronously by dpd_reset_sync. Functional flops use the synchronized
reset inside ``always_ff``, because the kit has no scan flop with an asynchronous reset. While rst_n is low the divider
counter is held and the divided clocks, axi_aclk included, stop. On release both divided clocks rise first on the same
clk_root edge, within 4 clk_root cycles, and the clk_div2 and clk_div4 resets are held for 8 more clk_div2 edges so that
they act on running clocks. The release timing, cycle by cycle, is in doc/clocks.rst. The gate enables change only after clk_root edges,
which keeps runt pulses off axi_aclk ("Synchronous Circuit Timing", section The Uninvited Guest: Interfacing with the
Asynchronous World).

Minimum lengths
~~~~~~~~~~~~~~~

Every reset must be held at least for the length below, and the testbench applies exactly these lengths.

========================== ================================================= ==================================================
Reset                      Minimum                                           What it must clear
========================== ================================================= ==================================================
rst_n                      16 clk_root cycles, clk_root and clk_obs running  synchronizer and clk_root flops (3 edges), and both
                                                                             FIFO sides through their own synchronizers
obs_rst_n                  8 clk_obs cycles, clk_obs running                 FIFO write side on clk_obs and, through
                                                                             dpd_reset_sync, the read side on clk_div2
CONTROL.engine_reset       4 clk_div4 cycles (16 clk_root cycles)            one edge to open the engine gate, one to reset,
                                                                             two of margin
CONTROL.capture_reset      4 clk_div4 cycles (16 clk_root cycles)            the same for the capture gate and unit
========================== ================================================= ==================================================

The 16 clk_root cycles of rst_n also span the 8 clk_obs cycles that the observation side needs at the nominal clk_obs
frequency. The divided domains are not reset during rst_n itself, because their clocks are stopped. They are reset on the
first 8 clk_div2 edges after the restart, whatever the length of rst_n.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

rst_n resets the whole block, clk_obs side included. The other three resets each act on one domain, and the table below
states what the other side of each crossing sees while that reset is asserted. No port or internal handshake accepts a
transfer while the logic behind it is in reset.

===================== ========================================= ============================================ ===========================================
Crossing              obs_rst_n alone                           CONTROL.engine_reset alone                   CONTROL.capture_reset alone
===================== ========================================= ============================================ ===========================================
FIFO pointers         both sides cleared; read side empty       no effect                                    no effect; FIFO keeps filling and may
                      until both releases have passed                                                        overflow, which counts only in a capture
FIFO overflow toggle  both copies cleared, no event raised      no effect                                    ignored
FIFO flush handshake  both sides cleared; a flush requested     no effect                                    a flush in progress completes; the next
                      during the release is answered once the                                                capture's flush waits for it
                      write side is out of reset
Reference sample      no effect                                 no effect                                    ignored by the capture unit
Rows                  a running capture underflows and ends     row_ready stays low, the pending row waits   row_valid drops; the engine took the row
                      bad, so no rows follow                    whole; the row in flight is discarded        whole on an earlier edge or not at all
Settings, status      no effect                                 engine status reads 0, rows_taken = 0        capture status reads 0
Host requests         no effect                                 coefficient reads SLVERR; table writes and   buffer window reads SLVERR
                                                                swaps as in an idle engine
Swap handshake        no effect                                 swap_request kept; bank does not flip on     no effect
                                                                the reset; a refill in progress is dropped
tables_valid, bank    no effect                                 kept; the actuator keeps the active half     no effect
===================== ========================================= ============================================ ===========================================

No reset raises a status event by itself. The overflow toggle is cleared on both sides of its crossing together, and
when an engine reset returns the fit_done toggle to 0 the register side follows it without raising fit_done. The swap state (bank, tables_valid, swap_ack) is reset by
``swap_rst_n``, which is held until the clk_div4 reset has released. A swap_request left at 1 by power-up therefore cannot flip the
bank after rst_n.

Ports
-----

Each input is driven by BUFx4_ASAP7_75t_R and each output drives 5 fF. Minimum input and output delays are 0 ps. Port
budgets count from the mean clock arrival at the port registers, and the forwarded axi_aclk is a generated clock on its
output port. The AXI budgets count from that pin.

====== ================================================ ===== ======= ========== ==========================================
Edge   Ports                                            Dir   Bits    Clock      Budget
====== ================================================ ===== ======= ========== ==========================================
West   tx_in_data, tx_in_valid                          in    33      clk_root   400 ps input delay
West   pt_in_data, pt_in_valid                          in    257     clk_root   500 ps input delay
East   dac_out_data, dac_out_valid                      out   33      clk_root   470 ps output delay
East   pt_out_data, pt_out_valid                        out   257     clk_root   500 ps output delay
North  obs_in_data, obs_in_valid                        in    49      clk_obs    750 ps input delay
North  clk_obs, obs_rst_n                               in    2                  obs_rst_n asynchronous
South  AXI4-Lite port (aw, w, b, ar, r) and irq         both  115     axi_aclk   850 ps in and out
South  axi_aclk                                         out   1                  forwarded clk_div2
South  clk_root, clk_scan, rst_n                        in    3                  rst_n asynchronous
South  scan_mode, scan_en, scan_in[7:0], scan_out[7:0]  both  18      clk_scan   40% of the period, static in func
====== ================================================ ===== ======= ========== ==========================================

The block has 768 signal pins. At the west and east edges 290 pins each share the south part of the edge with the
pass-through corridor (see the floorplan). After the input delay, a tx_in bit has 941 - 400 - 28 = 513 ps to reach its
register, and a dac_out bit has 443 ps from its register to the pin. An AXI input or output has about 975 ps of the
1,882 ps period left inside the block.

Floorplan
---------

The outline is 1.4 tall by 1 wide and is fixed at RTL freeze. We size it for a utilization of 52% at the start. On the
ASAP7 cell mix, 48,000 cells come to about 6,500 um² (about a fifth flip-flops at 0.29 to 0.36 um², the rest near
0.09 um²), and the macros add 2,468 um². The core is then (6,500 + 2,468) / 0.52 = 17,250 um², or about 111 um wide by
155 um tall.

The block is laid out in bands that follow the data flow. Each band height comes from its units' estimated cell area so
that it starts near 55%, or from the macros that it must hold.

============================== ========= ================================================================================
Band (south to north)          Height    Contents and reason for the height
============================== ========= ================================================================================
Pass-through and control       17 um     first pass-through stage at the west edge and second at the east edge, joined by
                                         256 wires on M4 and M6; clock root, divider and reset synchronizers at the middle
                                         of the south edge; AXI registers beside their pins. 17 um gives 354 M4 and 265 M6
                                         tracks, of which the bus takes under half, and room for 257 pins on each side.
Actuator                       58 um     tx_in at the west, power and bin logic, the table macros in a row at mid-width
                                         with their pins facing west and 8 um channels for the table input registers and
                                         hold buffers, tap logic and combiner to the east, dac_out at the east. About
                                         3,100 um² of cells in 6,440 um² less 702 um² of macros starts near 54%.
Engine                         35 um     rotator and control above the tables, R-factor macro (21.6 um tall) at the west
                                         end with its pins facing east. About 1,900 um² of cells starts near 54%.
Capture                        45 um     the two capture buffers (42 um tall) at the north edge on either side of the
                                         middle with their pins facing inward, the observation FIFO, the clk_obs
                                         multiplexer and the capture logic between them under the obs_in pins
============================== ========= ================================================================================

The pass-through stays south of all macros, because M1 to M4 are blocked over the table macros and the tap wiring there
needs M5 to M7. Signal routing is limited to M1 to M7.

Power grid and IR drop
----------------------

The grid uses the kit rails on M1 and M2, straps on M5, M6 and M7, and top straps on M8 and M9 that carry the block's
VDD and VSS pins. The macro grids join the macros' M4 supply pins from M5. Static IR drop must stay within 3% of the
supply on each rail (21 mV at the typical corner's 0.7 V), with the workload's power plus 2.5 mW for each table macro,
2.0 mW for each capture buffer and 0.6 mW for the R-factor macro (12.1 mW of macro power with three taps).

Drops add across a hierarchy, so the 3% is shared out between the levels. This block is one flat level, and its
own drop is measured from its M8 and M9 pins to the cell rails. Whatever the block uses of the 3% is no longer
available to the SoC grid that feeds those pins, which chip integration budgets for two copies drawing current at once
(integration notes, section Power and IR drop).

Timing targets
--------------

Sign-off is at SS (0.63 V, 100 °C) for setup and at SS and FF (0.77 V, 0 °C) for hold, with OCV as above.

======================================= ======================================================================
Target                                  Limit
======================================= ======================================================================
Setup uncertainty                       3% of each period
Hold uncertainty                        8 ps
Skew                                    80 ps within each domain, and between clk_root and the divided clocks
                                        at every crossing register
Insertion delay                         350 ps on clk_root, 420 ps on the divided clocks
Hold buffers                            under 8% of standard-cell area
SLVT cells                              at most 28% of cells
Utilization                             52% at the start
Outline                                 1.4 tall by 1 wide
Signal routing                          M1 to M7
Static IR drop                          3% per rail
Forward latency                         13 cycles, limit 14
Pass-through latency                    exactly 2 cycles
Actuator throughput                     one sample per clk_root cycle
Engine rate                             224 clk_div4 cycles a row, limit 240
======================================= ======================================================================

Budgets and margins
~~~~~~~~~~~~~~~~~~~

Actuator stage. Every clk_root stage must fit 941 ps at SS. Taking 28 ps of uncertainty, about 95 ps of scan flop clock to
output into a typical load, about 40 ps of setup and about 10 ps of derate on the clock paths below their common point
leaves 768 ps. With the 5% derate on the data path this is about 730 ps of logic and wire per stage.

Table read. The macro's clock to output is 218 ps in its Liberty view, or 240 ps with the 10% derate. The table data
register is loaded straight from the macro pins and has about 620 ps left for the wire. The bin register drives the
address pins directly, and the macro needs 50 ps of setup and 50 ps of hold at all corners. The hold is met by delay in
the 8 um channels, on about 455 macro input pins (the write mask is tied high in the wrappers, which saves 192 pins a table).

Divided clocks. The divided clocks pass one clock gate more than the ungated clk_root registers, which is what the 70 ps
between the two insertion budgets allows for. At every crossing register the tree must keep clk_root and the divided
clock within 80 ps, at SS and at FF. Setup at SS favours a late clk_root, while hold at FF needs the divided clocks not to
lag, because a late capture clock eats hold margin ("Synchronous Circuit Timing", section The Illusion of 'Instant': The
Perils of Clock Skew). A one-period crossing path at SS keeps 941 - 56 - 80 - 95 - 40 = 670 ps for its wire, and a hold
path at FF needs at most 80 + 8 ps plus the flop hold beyond its own clock to output.

Hold buffers. We expect about 3.6% of standard-cell area at the macro inputs and 2.6% between flops, against the limit of
8%.

Measured figures
~~~~~~~~~~~~~~~~

================================ ================================================================================
Figure                           Measured by
================================ ================================================================================
forward_latency_cycles           testbench, workload run
passthrough_latency_cycles       testbench, workload run
tx_samples_per_cycle             testbench, workload run
engine_cycles_per_row            testbench, workload run
Placed cells                     synthesis and placement reports, recorded in runs/
Skew, insertion, hold buffers,   the project's own scripts on the routed design
SLVT share
IR drop, timing, routing         sign-off
================================ ================================================================================

RTL freeze
----------

The RTL was frozen at commit ``2fb9dda``, the RTL of the first routed run (runs/full1.rst). The outline is fixed with
it: a core of 145.368 by 203.58 um inside a die of 149.688 by 207.9 um. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, named in its commit and in the run record that follows it.

One such change has been made, in commit ``c793aae``, which is now the frozen RTL (rtl/ and rtl/macros/ as of that
commit). Its reason was the rtl check of the routed design in runs/eco1.rst, together with the four-state simulation,
which Icarus could not compile. Enum ternaries in dpd_regs and dpd_engine_solver became if/else, a whole-array copy in
dpd_engine_solver became one assignment a word, and the rotator's stage arrays, which were driven partly by assign and
partly by always_ff, got an output register array of their own. In the same commit a coefficient read before the first
completed refill, or after a refill cut short by the engine reset, gets SLVERR (interface, section Responses). The run
that follows it is recorded in runs/clean1.rst.

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3, swap_done (interface, section IRQ_STATUS and IRQ_ENABLE). It is a
functional ECO on the routed database of release 1.0, and the frozen RTL, bench and flow stay as they are, so release
1.0 still rebuilds to its own figures. The change to rtl/dpd_regs.sv and the bench tests for it are patches in
eco/swap_irq/, which the build applies to a copy. Their reason is the bench test swap_irq, which fails on the frozen
RTL. The layout change is the gate-level difference in eco/swap_irq/patch.sv, placed and routed on release 1.0's
database by the ECO stage (flow/swap_irq.mk), and proved equal to the synthesis of the patched RTL by sign-off's
equivalence check. The three new registers join scan chain 0, which grows from 1,219 to 1,222 flops.

Speed grade 1.2 GHz
-------------------

The SoC family also needs the block for radios that sample at 1.2 GS/s. This grade, ``sardoal_dpd_1200``, is a new
implementation of release 1.1's function, the swap-done interrupt included, with clk_root at 1.2 GHz. Releases 1.0, 1.1
and 1.2 stay as they were released, and ``make signoff`` still rebuilds them.

The grade is a drop-in for the SoC. It keeps the module name ``sardoal_dpd``, the outline of 149.688 by 207.9 um, every pin
in the same place and order, the same six macros at full size, and the same scan ports. The SoC sees the clock
frequencies, the port budgets below, the timing views, and the new netlist, parasitics, layout, abstract and scan
chains of the grade.

============ ============= ================== ====================================================================
Clock        Period (ps)   Setup unc. (ps)    Notes
============ ============= ================== ====================================================================
clk_root     833.333       25                 master, from the transmit PLL
clk_div2     1,666.667     50                 divider gates on clk_core, as in the 1.0625 GHz grade
clk_div4     3,333.333     100                divider gates on clk_core
axi_aclk     1,666.667     50                 clk_div2 forwarded to the control bridge
clk_obs      1,666.667     50                 half the sample rate, asynchronous to all others
clk_scan     10,000        300                shift and capture modes, as in the 1.0625 GHz grade
============ ============= ================== ====================================================================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps, with the derates of release 1.2 (5% on cells and
nets, 10% on the macros). The modes are the same three, ``func``, ``shift`` and ``capture``.

Each port budget keeps the share of its clock's period that the grade's limits give, which is the 1.0625 GHz grade's
budget over its period, rounded to 0.01%. The constraints round each figure up to 0.01 ps.

=============================================== ========== ========= ====================
Ports                                           Clock      Share     Budget (ps)
=============================================== ========== ========= ====================
tx_in_data, tx_in_valid (input)                 clk_root   42.5%     354.17
pt_in_data, pt_in_valid (input)                 clk_root   53.13%    442.75
dac_out_data, dac_out_valid (output)            clk_root   49.94%    416.17
pt_out_data, pt_out_valid (output)              clk_root   53.13%    442.75
obs_in_data, obs_in_valid (input)               clk_obs    39.85%    664.17
AXI4-Lite port and irq (both)                   axi_aclk   45.16%    752.67
scan_in, scan_out in func                       clk_root   40%       333.34 (clk_obs: 666.68 on chain 7)
every port in shift and capture                 clk_scan   40%       4,000
=============================================== ========== ========= ====================

The asynchronous resets and the observation FIFO crossings are bounded by one clk_root period, 833 ps. After its input
delay a tx_in bit has 833 - 354 - 25 = 454 ps to reach its register, and a dac_out bit has 392 ps from its register to the
pin.

Every other limit is that of release 1.2: skew, insertion delay, hold buffers, the SLVT share, static IR drop, signal
routing on M1 to M7, the forward latency (13 cycles, limit 14), the pass-through latency (exactly 2), one sample per
clk_root cycle, the engine rate (limit 240 clk_div4 cycles a row) and the cell ceiling. Latencies, rates and the minimum
reset lengths stay counted in cycles, so the forward latency shrinks from 12.2 ns to 10.8 ns. The observation clock keeps
half the clk_root frequency, and 16 clk_root cycles of rst_n therefore still span 8 clk_obs cycles.

The grade's limits are fixed in signoff/sardoal_dpd_1200.limits.toml, and the constraints of both grades read their
periods, budgets and bound from one file a grade (flow/sdc/grade_1062.tcl and flow/sdc/grade_1200.tcl), picked by
SARDOAL_GRADE. The grade's plan and its first timing study are in doc/grade_1200.rst.
