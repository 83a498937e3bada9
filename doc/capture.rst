Capture and basis
=================

The capture unit (``dpd_capture``) records what the block sent and what the power amplifier
returned, and turns the pair into feedback rows for the coefficient engine. A capture writes
512 reference samples, each the output of a six-tap alignment filter over the dac_out samples
around it, and 512 observation samples into two 256x64 buffers. After a good
capture, a row pass reads both buffers back and hands one row of 14 basis terms plus the
desired sample to the engine for each reference index. The unit runs on ``clk_div2_capture``
with the reset ``capture_rst_n``. The buffers and their port arbiter (``dpd_capture_port``) sit on
``clk_div2_free`` outside that reset, and the observation FIFO (``dpd_obs_fifo``) brings the samples
over from ``clk_obs``.

Every buffer word holds two samples, sample 2w in bits [31:0] and sample 2w + 1 in bits
[63:32], each packed as {Q[15:0], I[15:0]}. The bit-accurate model is ``model/capture.py``.

Commands and clock gating
-------------------------

``capture_start`` and ``rows_start`` are one-cycle pulses from the register block on
``clk_div2_free``. While the unit is idle its clock is stopped, so ``active`` contains both
command inputs combinationally:

.. code-block:: none

   active = capture_start | rows_start | capture_busy | rows_busy

A pulse that is high from clk_div2 edge E to edge E + 1 therefore opens the gate for edge E + 1,
and the unit samples the command at that edge. We call it the command edge. No hold or
acknowledge is needed, and the register block keeps its plain pulses. Note that ``active``
drops in the cycle after the last edge of a capture or row pass. That edge clears every buffer
request, ``fifo_pop`` and ``row_valid``, so these outputs stay low while the clock is stopped.

A command that is not allowed has no effect in the unit: ``capture_start`` is taken only when
``capture_busy`` and ``rows_busy`` are both low, and ``rows_start`` only when the unit is idle
and ``capture_done`` is set. The register block answers the refused cases with SLVERR.

Capture
-------

Reference samples are filtered from ``ref_data``, which is the actuator's ``dac_out`` data
register on clk_root, and ``ref_previous``, an actuator register that holds the dac_out value of
the clk_root cycle before. Observation samples are the FIFO words rounded to 16 bits per part.

.. list-table:: Capture timing (E0 is the command edge, n0 its clk_root edge number)
   :header-rows: 1

   * - clk_div2 edge
     - Event
   * - E0
     - ``capture_busy`` and ``fifo_flush`` set, ``capture_done`` and ``capture_bad`` cleared
   * - E0 + 1
     - FIFO flush requested from the write side
   * - E0 + 7, or E0 + 8 at some clk_obs phases
     - FIFO flushed (read pointer moved to the flush point that the write side answered with),
       filling starts
   * - E0 + k, k >= 0
     - the filter's delay line takes ``ref_data`` and ``ref_previous``, the values loaded at
       clk_root edges n0 + 2k - 1 and n0 + 2k - 2
   * - E0 + 6 + i, i = 0 .. 511
     - reference sample i, filtered from the values loaded at clk_root edges n0 + 2i - 1 to
       n0 + 2i + 4, is packed
   * - first edge at which ``fifo_count`` >= 3
     - pop 0 (``fifo_pop`` rises combinationally in that cycle)
   * - every following edge
     - pop j = 1, 2, ... until observation sample 511 is written
   * - edge after both writes are complete
     - ``capture_busy`` cleared, ``capture_done`` set

The alignment filter computes r(i) of the specification's section Alignment filter in three
steps. The delay line takes two values at every edge, so after edge E0 + 3 + i it holds v(m + 4)
to v(m - 2) of sample i (m = n0 + 2i + 1), and taps 0 to 5 read v(m + 3) to v(m - 2). The twelve
16 x 16 products, h(j) times a 16-bit part, are registered at E0 + 4 + i. Synthesis builds them as
radix-4 Booth multipliers, which take about a quarter less area than the default array. The six
products of each part are summed with the rounding constant, shifted and saturated into a
register at E0 + 5 + i, and the sample is packed at the next edge. The last reference
word is written at E0 + 518, before pop 511 at the earliest (E0 + 519), so the observation
still ends every capture.

Pop j gives observation sample j - (LOOP_DELAY - 8) when that index lies in 0 .. 511. The first
LOOP_DELAY - 8 pops are discarded, and LOOP_DELAY values below 8 act as 8. Each part is rounded
as ``sat16((x24 + 128) >>> 8)``. Only the positive end can saturate, so a part of 0x7FFFFF
gives 32767. A sample pair is written to its macro one cycle after the odd sample arrives, and
both writes stop after sample 511.

A capture ends bad when the FIFO is empty at a pop edge (underflow), or when ``overflow_event``
is high at any edge of the capture, before pop 0 as well. ``capture_busy`` then drops at once,
``capture_bad`` is set and ``capture_done`` stays low (STATUS.capture_done, which shows any
ended capture, reads 1), so no row pass can start. The FIFO holds ``overflow_event`` low from
the command edge until the flush is done. The FIFO is normally full and dropping words while the
unit is idle, and those drops reach the read side by the end of the flush. A drop after the flush
point always costs the capture a word of its stream, so it must end the capture. A capture waits
without limit for the first three words, so a missing observation stream leaves
``capture_busy`` set until CONTROL.capture_reset.

.. list-table:: Status outputs
   :header-rows: 1

   * - Output
     - Set
     - Cleared
   * - ``capture_busy``
     - command edge
     - capture end, good or bad
   * - ``capture_done``
     - good capture end
     - next ``capture_start`` edge, capture reset
   * - ``capture_bad``
     - underflow at a pop, or a drop after the flush
     - next ``capture_start`` edge, capture reset
   * - ``rows_busy``
     - ``rows_start`` accepted
     - last row taken, or nothing left to send

``rows_start`` leaves ``capture_done`` and ``capture_bad`` as they are, so one capture can feed
several row passes.

Observation FIFO and clk_obs phase
----------------------------------

The FIFO holds eight 48-bit words in flops. The write pointer and the read side's count of pops
cross as 4-bit Gray codes through two-flop ``dpd_sync`` instances, so each side sees the other's
pointer two to three of its own cycles late. Both change by one step at a time, a flush
included. To keep ``obs_in_valid`` off the 384 storage enables, the write side writes
``obs_in_data`` into the free slot at its pointer on every cycle and moves the pointer only on a push. The read
data comes from a one-hot select register to keep the pointer decode out of the path into the
capture unit's rounding.

A flush is a handshake. The read side toggles a request, and the write side takes its own
pointer as the flush point, counts every word before it as read and toggles an answer one cycle
later. The write side keeps the flush point in a register and from then on counts the read side's
pops from it. The read side moves its address pointer to the flush point at the answer, so the
jump itself never crosses. The flush point is read only at that event, two or more read cycles
after it was loaded. Words offered before the flush point are dropped only while the FIFO is
full, as at any other time, and the first word after it is the first word popped. Right after
the move the synchronized write pointer can still lag the flush point by a word, which reads as
empty.

The write side sees the true occupancy plus the pops that have not yet crossed, and the read
side sees it minus the pushes that have not crossed. With the first pop in the cycle that shows
three words, the write side sees at most seven words and the read side at least three while the
capture pops. The FIFO margin bench (``tests/unit/capture/fifo_margin_tb.sv``, run by
``make r14-unit``) measures this over six captures at each of 12 clk_obs phases at 0, +-100 and
+-1000 ppm, together with the edge that moves the read pointer in the capture timing table. Popping one cycle later adds a word and makes the write side see a full FIFO at some
phases, which marks good captures bad (its bad run). The margin is therefore one word on the write side.

The number of cycles from the flush to pop 0 depends on the phase of clk_obs against clk_div2,
so the first stored observation sample moves by one between captures. The reference and the
observation buffers are both readable through the register window after a good capture, and
firmware finds the lag by cross-correlation and writes it to ALIGN_OFFSET before
``rows_start``.

Row generation
--------------

A row pass walks the observation index s from ALIGN_OFFSET to 511 and the reference index
i = s - ALIGN_OFFSET with it. For each s the unit reads the word of sample s and the word of
reference sample i, shifts the basis terms already in the row register by one tap, stores y(s)
and its new terms as tap 0, and stores reference sample i as the desired element. After the
first TAPS samples the row register holds the row for i, with tap m built from y(i + ALIGN_OFFSET - m).
Rows are therefore sent for i = TAPS - 1, TAPS, ... while i + ALIGN_OFFSET < 512, and at most
ROW_COUNT of them. ROW_COUNT = 0 sends no row.

.. list-table:: Row element order e (``row_data[32e +: 32]`` = {Q, I})
   :header-rows: 1

   * - TAPS
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
     - Desired
   * - 3
     - orders 1 to 9, e = 0 .. 4
     - orders 1 to 9, e = 5 .. 9
     - orders 1 to 7, e = 10 .. 13
     -
     - e = 14
   * - 4
     - orders 1 to 7, e = 0 .. 3
     - orders 1 to 7, e = 4 .. 7
     - orders 1 to 5, e = 8 .. 10
     - orders 1 to 5, e = 11 .. 13
     - e = 14

The row is offered with ``row_valid`` and held until the engine takes it. The engine's
``row_ready`` is a clk_div4 register, and a row moves at a clk_div4 edge with both signals high.
The unit counts the transfer only at a clk_div2 edge with ``div4_edge`` = 1, which is exactly
that clk_div4 edge, and drops ``row_valid`` there. ``row_ready`` seen at the clk_div2 edge
between two clk_div4 edges is ignored, so no row is lost or taken twice. Ready raised before
the row is valid is allowed.

One sample takes 23 clk_div2 cycles with three taps and 21 with four (two for the buffer read,
one to load, and the basis schedule). The first row of a pass needs TAPS samples, which is 69
and 84 cycles. The engine takes a row about every 400 clk_div2 cycles, so the unit waits at
the handshake most of the time.

Basis arithmetic
----------------

For an observation sample y = (yI, yQ) in Q1.15, the unit computes the basis terms
y P_d(q) for d = 0 .. 4 (orders k = 2d + 1). Values of P are integers in units of 2^-15, and
``rnd(x, s) = (x + 2^(s-1)) >>> s``.

.. list-table:: Fixed-point evaluation
   :header-rows: 1

   * - Quantity
     - Integer form
     - Range
   * - power
     - p = yI^2 + yQ^2
     - 0 .. 2^31
   * - q
     - q15 = min(p >> 15, 32767)
     - 0 .. 32767
   * - t = 2q - 1 = P1
     - t = 2 q15 - 32768
     - -32768 .. 32766
   * - u = t^2
     - u = rnd(t t, 15)
     - 0 .. 32768
   * - P2 = 1.5u - 0.5
     - P2 = (3u - 32767) >>> 1
     - -16384 .. 32768
   * - a3 = 2.5u - 1.5
     - a3 = (5u - 98303) >>> 1
     - -49152 .. 32768
   * - P3 = a3 t
     - P3 = rnd(a3 t, 15)
     - -32768 .. 32768
   * - b4 = 4.375u - 3.75 (2^-14 units)
     - b4 = (35u - 983032) >>> 4
     - -61440 .. 10240
   * - P4 = b4 u + 0.375
     - P4 = rnd(b4 u, 14) + 12288
     - -14044 .. 32768
   * - term, each part
     - sat16(rnd(y P_d, 15)), and y itself for d = 0
     -

These are the shifted Legendre polynomials written in t = 2q - 1 and u = t^2, in Horner form
in u, because the coefficients stay below 4.4 and every operand fits 17 bits. Over all q the
integer P_d differ from the exact values by at most 0, 0, 1.25, 2.14 and 3.58 units of 2^-15
for d = 0 to 4.

``dpd_basis`` shares one 17 x 17 multiplier among the 13 products of a sample (10 with four
taps). Operands are registered, the multiplier is split into two 17 x 9 partial products that
are summed in the next stage, and a rounding stage writes the result back, so a result can be
used four steps after its issue. The constants a3, b4 and P2 are registered from u on every
cycle.

.. list-table:: Issue schedule (steps 2, 3, 4, 8 and 9 are empty)
   :header-rows: 1

   * - Step
     - Product
     - Result
   * - 0, 1
     - yI yI, yQ yQ (summed)
     - t
   * - 5
     - t t
     - u
   * - 6, 7
     - yI t, yQ t
     - term d = 1
   * - 10
     - a3 t
     - P3
   * - 11
     - u b4 (three taps only)
     - P4
   * - 12, 13
     - yI P2, yQ P2
     - term d = 2
   * - 14, 15
     - yI P3, yQ P3
     - term d = 3
   * - 16, 17
     - yI P4, yQ P4 (three taps only)
     - term d = 4

Worked example, y = (16384, 8192), that is (0.5, 0.25):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - p, q15, t, u
     - 335544320, 10240 (q = 0.3125), -12288, 4608
   * - P2, a3, P3
     - -9472, -37632, 14112
   * - b4, P4
     - -51360, rnd(-236666880, 14) + 12288 = -2157
   * - terms (I, Q), d = 0 .. 4
     - (16384, 8192), (-6144, -3072), (-4736, -2368), (7056, 3528), (-1078, -539)

Here every P_d equals the exact polynomial value times 32768 (-0.375, -0.2890625, 0.4306640625
and -0.0658264).

Window port
-----------

``dpd_capture_port`` gives both macros to the capture unit while ``capture_busy`` or
``rows_busy`` is set. A window read is a one-cycle ``win_req`` with ``win_sel`` (0 reference,
1 observation) and the sample index ``win_addr``. ``win_ack`` follows exactly one cycle later,
with ``win_rdata`` valid in that cycle only. ``win_err`` is set, and ``win_rdata`` is zero, when
the capture unit owns the buffers, is in reset, or drives the requested macro in the request
cycle. Since the buffers run on ``clk_div2_free``, a granted read never waits.

Verification
------------

The unit bench in ``tests/unit/capture`` (``make run``) builds the three units with Verilator
for TAPS = 3 and 4, runs clk_obs on its own clock with a selectable phase and ppm offset, and
stands in for the engine with a clk_div4 ready that comes at random times. The vector files
come from ``make_cases.py`` through ``model/capture.py``. It reads both buffers back through the
window and compares them, and every row, bit for bit with the model.

.. list-table:: Unit bench cases
   :header-rows: 1

   * - Case
     - Settings
     - Checks
   * - gated
     - TAPS 3, LOOP_DELAY 8, ALIGN_OFFSET 0, all rows, +100 ppm
     - buffers, 510 rows, row rate, ignored second capture_start, no rows before rows_start
   * - continuous
     - LOOP_DELAY 40, ALIGN_OFFSET 13, 24 rows, -100 ppm, FIFO full and dropping before the capture
     - no false overflow after the flush, buffers and rows for the measured first word
   * - short_rows
     - LOOP_DELAY 3 (acts as 8), ALIGN_OFFSET 31, 5 rows
     - row count limit, index limits
   * - underflow
     - observation stream stops after 300 words
     - capture_bad, rows_start refused, window refused in capture reset, status cleared by it
   * - overflow
     - clk_obs 0.5 % fast
     - capture_bad
   * - taps4
     - TAPS 4, LOOP_DELAY 20, ALIGN_OFFSET 31, all rows, -100 ppm
     - buffers, 478 rows
   * - align_half
     - alignment filter for c = 0.5, +100 ppm, full-scale stretches in the reference stream
     - reference buffer bit for bit, all rows
   * - align_late
     - filter for c = 1.37 (taps not symmetric, so a reversed tap order fails), command edge 402, LOOP_DELAY 12,
       ALIGN_OFFSET 5, -100 ppm
     - reference buffer bit for bit, 505 rows
   * - align_saturate
     - every tap at -32768 on full-scale stretches, sums up to 3 x 2^31
     - saturation of both parts at both signs

The alignment filter's three cases run on release 1.4's source copy, where ``make r14-unit`` applies the bench's patch
and generates the cases from ``model/capture.py``; the first six run on every level. All nine pass in about 22 s
including both builds and the FIFO margin runs. The gated and continuous cases also
pass at 12 clk_obs phases each at 0 and +-100 ppm (``+phase_ps=`` and ``+ppm=`` override the
case).

Synthesis of the units alone with Yosys and ABC against the ASAP7 RVT SS Liberty, with
OpenROAD buffering and timing at a clk_div2 period of 1882 ps (ideal clocks, no uncertainty or
derating), gave these figures. They are early estimates only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Worst setup slack
   * - ``dpd_capture`` with ``dpd_basis`` (TAPS 3)
     - 5,378
     - 935
     - 579 ps (partial products)
   * - ``dpd_obs_fifo``
     - 1,595
     - 426
     - 535 ps
   * - ``dpd_capture_port`` (two macros apart)
     - 226
     - 4
     - 1,067 ps
