Coefficient engine
==================

The coefficient engine (``dpd_engine``) fits the 14 complex coefficients of the predistorter by
QR-RLS and writes the resulting gain tables. Each feedback row from the capture unit holds 14
basis terms u and the desired sample d. The engine rotates the row into the upper-triangular
factor R and the right-hand side z with complex Givens rotations, one step k = 0..13 per
element of the row. After FIT_ROWS rows it solves R a = z by back-substitution, stores the
coefficients, evaluates the tables into the idle halves and requests the swap.

The engine runs on ``clk_div4_engine`` with the reset ``engine_rst_n``. Its arbiter
(``dpd_engine_port``) runs on ``clk_div4_free`` outside that reset and holds the R-factor macro
(``dpd_rfactor_ram``), the swap request and the host interface. The bit-accurate model is
``model/engine.py``, and the unit testbench in ``tests/unit/engine/`` checks the RTL against it.

Update of one row
-----------------

For every step k the row element u_k and the rest of the row are treated as follows.

1. The phase CORDIC (A) vectors u_k, which leaves its magnitude, and rotates every later element
   u_j (j > k) and d by the same angle. Multiplying a whole row by a unit phase does not change
   the least-squares solution.
2. The real CORDIC B vectors the pair (r_kk, |u_k|). The result is the new diagonal, and the
   angle is the Givens angle of the step.
3. B rotates the pairs (r_kj, u_j) by that angle, first the real parts and in the next cycle the
   imaginary parts. The rotated r_kj goes back to the macro and the rotated u_j is the row
   element for step k + 1. The desired sample is column 14 and pairs with z_k in the same way.

R and z are stored already multiplied by the forgetting factor, so the next row reads them as
the scaled values it needs. We use sqrt(lambda) = 1 - 2^-(FORGET_K + 1), a shift and a
subtraction, for lambda = 1 - 2^-FORGET_K. FORGET_K = 0 therefore gives a factor of 0.5 (lambda
0.25) instead of 0.

Number formats
--------------

All values are two's complement. Qm.n has m integer bits including the sign and n fraction bits.

=========================== ================ ===================================================
Quantity                    Format           Notes
=========================== ================ ===================================================
Row element, desired        Q1.15            row_data, {Q, I} per element
Row element in the rotator  Q4.20 (24 bits)  input shifted left by 5, saturated at +-8
Phase CORDIC A              Q6.20 (26 bits)  no overflow for inputs within +-8
Real CORDIC B               Q12.20 (32 bits) no overflow for stored values within +-1024
R entries, diagonal, z      Q12.20 (32 bits) saturated at +-1024, stored at CORDIC gain K
Coefficient                 Q8.24 (32 bits)  per part, saturated at +-128
Legendre constant           Q2.16 (18 bits)  P_d(b^2 / 1024), rounded to nearest
Table gain and slope        Q2.14 (16 bits)  per part
=========================== ================ ===================================================

R and z carry the gain of the phase CORDIC (K = 1.646760 for 16 iterations). Both sides of
R a = z have the same factor, so the coefficients are not affected.

Rotator
-------

Every CORDIC has 16 micro-rotations with shifts 0 to 15. In a micro-rotation with direction 1,
x += y >>> i and y -= x >>> i, and with direction 0 the signs are swapped. A vectored element
takes direction 1 when y >= 0. When the vectored u_k has a negative real part, A first inverts
every bit of both parts (a rotation by 180 degrees with a bias of one LSB) and does the same to
the later elements of the step.

After B, a compensation stage scales the x outputs by 159187 / 2^18 (1 / K, rounded down
so that R never grows) and applies the forgetting factor, and scales the y outputs by
96667 / 2^18 (1 / K^2), which returns the row to unit scale. Each constant is a sum of eight
shifted terms, kept two bits below the result and rounded at the end.

The leading element of a step stores the directions it took in each stage, and the later
elements of the step repeat them on both of their parts. Steps of different rows and steps k
and k + 1 of one row pass the rotator interleaved, so every stage keeps four direction sets,
indexed by the row slot and the parity of k.

Four micro-rotations are placed in each clk_div4 stage. The worst stage of the synthesized
engine arrives after 3.39 ns against the 3.764 ns period (SS, RVT, ideal clocks, no
wires), which leaves room for the clock uncertainty of 113 ps and for wires. The pipeline,
counted from the cycle t in which the scheduler issues an element, is:

============ ========================================================================
Cycle        Work
============ ========================================================================
t            scheduler selects the element, issue register loads
t + 1 .. 4   phase CORDIC A, four stages
t + 3        macro read address of R entry or z_k (element in the second A stage)
t + 4        operand register loads the macro data or the diagonal
t + 5 .. 8   real parts in CORDIC B, four stages
t + 6 .. 9   imaginary parts in CORDIC B, entered from holding registers
t + 9        gain compensation, forgetting factor and saturation of the real parts
t + 10       the same for the imaginary parts, diagonal update of a leading element
t + 11       R or z_k write, rotated element into the queue
t + 12       earliest issue of the element for the next step
============ ========================================================================

The rotator latency D, from one issue of an element to its next, is therefore 12 clk_div4
cycles. A leading element has no imaginary part and leaves B one cycle earlier.

Row schedule
------------

A row is 15 elements. Element j takes part in steps 0..j (the desired sample in steps 0..13),
so a row makes 119 passes through the rotator. 91 of them handle an off-diagonal R entry and
14 handle z_k, and each of these needs one macro read and one macro write, 210 port cycles a
row. The 14 leading elements need no port cycle. CORDIC B takes two cycles for every element
but the leading ones, 224 cycles a row, and this sets the rate.

Elements of a new row are inserted in the order j = 0..14. A rotated element goes into a queue
of 20 entries and is issued again for the next step. A queue keeps the order of the elements,
so within every step the leading element comes first and the desired column last. Each cycle
the scheduler issues the queue head if it may go, or else the next element of the row being
inserted. The rules are:

* No element issues in the cycle after an element with two parts, which holds B for two
  cycles. The queue head goes before the next element of the row being inserted.
* A read goes to the port first. A write that meets a read waits one cycle in the write
  register. Reads and writes each come at most every second cycle, so the waiting write always
  goes in the next cycle.
* A new row starts when its row slot is free and the other row in flight has written step 0
  and has at most 6 live elements. At most two rows are in flight. The live count never exceeds
  20, so the queue cannot overflow.
* An element of the younger row issues for step k only after the older row has written step k,
  which covers R row k, the diagonal and z_k, including a write that had to wait.
* The leading element of step k reuses the direction set of step k - 2 only after that step has
  issued its desired element.

With rows waiting at the handshake, the unit testbench measures 224 clk_div4 cycles a row
(TAPS = 3 and 4), the bound set by B. This is below the goal of 240 and above the budget of
200. We accept the difference because sharing B between the real and the imaginary parts
saves a whole 32-bit CORDIC. The queue depth sets the overlap of rows: 18 entries give 228
cycles and 16 give 240.

A row is taken into a row buffer when the buffer is free, so a capture reset during the
insertion cannot change a row that the engine has started. row_ready is a one-cycle pulse that
follows row_valid, and the row is taken at the next edge if row_valid is still high.

Macro use and reset
-------------------

================ ==================================================================
Word             Contents
================ ==================================================================
0..90            R entry (k, j), j > k, at 13k - k(k-1)/2 + (j - k - 1)
96..109          coefficient w, [31:0] part I and [63:32] part Q
110..123         z_k at 110 + k
================ ==================================================================

R entries and z use [31:0] for the real part and [63:32] for the imaginary part. The macro
is not cleared by a reset. Instead, a flag per step k marks whether a row has written step k
since the reset, and until it has, R row k, the diagonal and z_k read as zero. An engine reset therefore
starts the next fit from an empty R at once.

Refill
------

When FIT_ROWS rows have been taken (FIT_ROWS = 0 never fits) the engine stops taking rows,
waits until the rotator is empty and raises ``refill``. A fit starts once the rows taken since
the last fit or engine reset number FIT_ROWS or more, so writing FIT_ROWS below that count
starts it at once. The solver then works through these
steps with one 65-bit adder, a radix-4 Booth multiplier that takes one cycle per two multiplier
bits, and a restoring divider that takes one cycle per quotient bit. The divider keeps its
remainder, divisor and quotient in the registers of the multiplier, and the operands of every
product are taken straight from the macro.

1. Back-substitution for k = 13 down to 0, real part first. The accumulator (64 bits, 44
   fraction bits, wrapping) starts at z_k, subtracts the products of R entry and coefficient
   for j > k, and is divided by the diagonal, truncating towards zero and saturating at
   +-(2^31 - 1). A zero diagonal gives a zero coefficient. The coefficient word is stored
   before the next k.
2. The engine waits until ``tables_writable`` (swap_request equal to swap_ack).
3. For each tap and b = 0..32 it evaluates G(q_b) = sum of a_d P_d(q_b) over the tap's orders,
   rounded to Q2.14 as (acc + 2^25) >> 26 without saturation. The word of bin b - 1 holds
   gain = sat16(G(q_{b-1})) and slope = sat16(G(q_b) - G(q_{b-1})) and is written into the idle
   half.
4. ``fit_done`` toggles. With CONTROL.auto_swap set, ``refill_done`` pulses two cycles after the
   last table write and the port toggles swap_request. ``refill`` falls one cycle later, so a
   software swap can never meet the engine's request.

A refill takes 18,811 clk_div4 cycles with three taps and 18,976 with four (71 us) when every
diagonal of R is non-zero. Each zero diagonal, as left by a fit of fewer rows than unknowns,
takes 64 cycles off, because the solver skips both of its divisions. Rows that arrive meanwhile
wait at the handshake, and the RLS state carries on into the next fit.

Host requests
-------------

``dpd_engine_port`` answers every request from the register block one or two cycles after it
sees the toggle.

==================== ============================================================ ==========
Request              Refused (SLVERR) when                                        Answer
==================== ============================================================ ==========
Table write          refill, swap pending, or tap >= TAPS                         1 cycle
Coefficient read     engine in reset, busy or refilling, or word index >= 28       2 cycles
Software swap        refill or swap pending                                       1 cycle
==================== ============================================================ ==========

A table write goes into the idle half, {~swap_request, bin}, through the same registered write
port as the refill. A coefficient read returns the last stored fit. After an engine reset the
coefficient words keep that fit until the next one is stored.

Status
------

``busy`` is high while a row is requested, buffered or in the rotator. ``active``, the request
for the engine clock, is busy or refill, or row_valid with engine_enable. ``rows_taken`` counts
rows taken since the engine reset and wraps at 2^16.

Verification
------------

``tests/unit/engine/run.sh`` regenerates the cases from the model and runs the Verilator
testbench for TAPS = 3 and 4. Each run feeds 96 rows with random gaps, 96 rows back to back, an
engine reset and the first 96 rows again. After each fit it compares every table word and every
coefficient word bit for bit, it checks the refused host requests, and it reports the row rate
over the back-to-back fit. Against the floating-point weighted least-squares fit of the same
rows, the model's coefficients differ by at most 1e-3 and its table gains by 2e-3.

Size
----

The engine synthesizes to about 40,800 cells and the port to 640 (yosys, ASAP7 RVT SS, ABC
speed script at 3764 ps), about three times the plan's 14,000. Synthesized alone, the rotator
takes about 23,300 cells (A has 832 adder bits and B 1,024, at about 11 cells a bit for speed),
the queue 5,900 and the solver 4,800. Fewer bits cost accuracy: 18 fraction bits instead of 20
make the coefficient error ten times larger.
