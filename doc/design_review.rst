Sardoal-DPD design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. Each row gives the failing case, its
severity, the fix now in the design (or the reason for none) and the testbench run (``+test=NAME``) or flow run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A square root after the two squares and their sum costs about five more stages at SS (16 dependent steps of about
       230 ps), and the forward latency grows from 13 to about 17, beyond 14.
     - serious
     - No square root. The power is compared with 31 squared bin edges and the fraction comes from a per-bin reciprocal
       during the table read.
     - bench ``actuator``; placed timing at SS
   * - DR-02
     - With the divider gates open during rst_n, clk_div2 and axi_aclk ran at 1.0625 GHz, the divided resets got 941 ps
       where STA allows two or four times that, and a register reset of an idle engine got no clock edge.
     - serious
     - Gate enable is phase and (activity or unit reset) and not the clk_root reset. The divided clocks stop during rst_n,
       start in phase, and their resets are clk_root registers held for 8 clk_div2 edges.
     - bench ``reset_root``, ``reset_engine``; same-edge assertion in dpd_clocks
   * - DR-03
     - obs_rst_n alone cleared the FIFO write pointer while the read pointer kept its value. The reader then saw stale words, and
       rst_n alone left an occupancy above the FIFO depth.
     - serious
     - Either reset clears both FIFO sides through a reset synchronizer on each side, and the read side stays empty until
       both are released.
     - bench ``reset_obs``, ``reset_root``
   * - DR-04
     - The observation arrives at half the sample rate. A tap at x(n-1) cannot be fitted.
     - serious
     - Taps spaced two samples apart.
     - model/loop.py; bench ``workload``
   * - DR-05
     - A level handshake between clk_div2 and clk_div4 was sampled twice, losing a row, and a level swap request flipped
       the bank four times.
     - serious
     - Row transfers count only on shared edges (div4_edge); the swap is a toggle handshake.
     - bench ``rows``, ``workload``
   * - DR-06
     - The FIFO latency moves by one sample with the clk_obs phase. A fixed loop delay then aligned the rows differently from
       one capture to the next.
     - serious
     - The observation write starts eight samples early and runs sixteen longer; ALIGN_OFFSET, set after cross-correlation,
       selects the aligned samples.
     - bench ``capture``
   * - DR-07
     - A table window read waited for the read port that the actuator uses in each cycle, and a window access to a unit in
       reset waited likewise. The bus hung until rst_n.
     - serious
     - The table window is write-only. Arbiters sit outside the owner's reset, a busy or reset resource answers SLVERR at
       once, and every other wait is bounded.
     - bench ``regs``, ``reset_root``, ``reset_obs``, ``reset_engine``, ``reset_capture``
   * - DR-08
     - The clk_obs registers had no clock in shift mode.
     - serious
     - A second dpd_clock_mux on clk_obs at the north edge, and a scan chain of their own.
     - sign-off in mode ``shift``; scan shift simulation
   * - DR-09
     - After reset the bank selected random macro contents, and rst_n during a refill selected half-written tables.
     - serious
     - tables_valid, cleared by reset and set by the first swap, passes tx_in through until then; software can load the idle
       halves and request the swap.
     - bench ``actuator``, ``reset_root``
   * - DR-10
     - At SS a CORDIC iteration takes about 410 ps, so D is about 13, and rows processed one after another take 236 to 244
       cycles against 240.
     - serious
     - Rows overlap so that the single R port (182 cycles a row) sets the rate; budget 200 cycles.
     - bench ``workload`` (engine_cycles_per_row); placed timing at SS
   * - DR-11
     - Band heights ignored cell area, so the actuator band started near 73% while others stood near 20%.
     - serious
     - Bands sized from each unit's area to start near 55%: 17, 58, 35 and 45 um.
     - floorplan check; global-route overflow of the first placed run
   * - DR-12
     - Input registers beside the macros shorten the paths and add to the 50 ps macro hold need.
     - minor
     - Write masks tied high (192 pins fewer a table); hold met by delay in the channels within the 8% budget.
     - hold-buffer area script on the routed design
   * - DR-13
     - A 12-bit AXI address covers only the two capture buffers.
     - minor
     - 16-bit address.
     - bench ``regs``
   * - DR-14
     - The swap spacing was misstated, and a request raised with the last write could expose a stale word for two cycles.
     - minor
     - Figures corrected; the request is raised only after the last write has reached the macro.
     - bench ``actuator``
   * - DR-15
     - Taking the bin from amplitude bits 15 to 11 left bins 23 to 31 unused.
     - minor
     - Amplitude saturated at 32,767 with bins 1,024 wide.
     - bench ``actuator``
   * - DR-16
     - With clk_obs 100 ppm off clk_div2, a half-full FIFO runs over or empty in about 75 us.
     - minor
     - The FIFO is flushed at each capture start, and a capture that runs over or empty is marked bad.
     - bench ``capture``
   * - DR-17
     - The size ceiling was read as 1.5 times 96,000 cells.
     - minor
     - None needed. The ceiling is twice the 48,000-cell estimate because synthesis settings alone move the count by half,
       and TAPS is set from the first synthesis.
     - synthesis and placement counts in runs/
   * - DR-18
     - The cell estimates cannot hold with the planned rotator. Three pipelined 34-bit CORDICs of 16 iterations each are
       about 35,000 cells at 3764 ps, against 14,000 for the whole engine, and the actuator's split multipliers are about
       37,000 against 23,000. The first synthesis gave about 107,000 cells for TAPS = 3.
     - minor
     - The engine shares one real CORDIC between the real and imaginary parts and keeps z in the R macro (about 59,600 to
       40,800 cells), with the port still setting 224 cycles a row. No function or precision was cut. TAPS stays at 3, the
       value nearest the estimate, and the floorplan is sized from the synthesized area.
     - synthesis counts in runs/; engine unit bench (bit for bit)

Status of the serious findings at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of DR-01 to DR-11 was checked by the run named in its row, on the frozen RTL (commit ``c793aae``). Every bench run
named there passes (``signoff run``, twelve runs, on the RTL and on both netlists). DR-01 and DR-10 rest on setup at
SS, which the routed design after the hold ECO meets with +35.7 ps (runs/clean1.rst), and DR-08 on the scan shift
simulation through all eight chains, which passes on the routed netlist, and on sign-off in mode ``shift``, which
passes. DR-11 rests on the floorplan check and on global routing without overflow (runs/clean1.rst). One figure is a
miss against its budget: DR-10 planned 200 clk_div4 cycles a row and the engine takes 224, inside the limit of 240
(``engine_cycles_per_row`` in the workload run). DR-18 stands as written: the synthesis of clean1 gives 99,058 cells
without buffers and 108,444 placed, about twice the plan's estimate of 48,000 and inside the size check's ceiling.

Second review
-------------

A second review of the plan, after the first fixes, found six more faults, all in reset and swap handling.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - rst_n released with swap_request left at 1 (after an odd number of swaps, or at power-up) sets tables_valid and flips
       the bank, so unwritten tables reach the DAC.
     - serious
     - bank, tables_valid and swap_ack stay in reset (swap_rst_n) until the clk_div4 reset has released and cleared
       swap_request on a running clock.
     - bench ``reset_root``
   * - SR-2
     - An engine reset alone, after one swap and in the middle of a refill, dropped swap_request to 0 and flipped the bank to
       a half-written table.
     - serious
     - swap_request lives in dpd_engine_port and is reset only by the clk_div4 domain reset; the engine writes the tables
       only when swap_ack equals swap_request.
     - bench ``reset_engine``
   * - SR-3
     - axi_aclk could emit a runt pulse when an asynchronously asserted reset closed its gate, or run at 1.0625 GHz with the
       counter held at an enabling phase.
     - serious
     - A reset copy asserted and released through clk_root registers holds the counter and closes every divided gate,
       axi_aclk's included.
     - bench ``reset_root`` (axi_aclk period check)
   * - SR-4
     - The first axi_aclk edge after rst_n could accept a write with a ready output left high while the slave was still in
       reset.
     - serious
     - Every AXI ready and valid output and irq is masked by a clk_div2 reset register that asserts with the root reset
       and releases two axi_aclk edges after the clocks restart. The masking was first taken straight from the clk_div2
       reset, a clk_root register, which placed timing showed to miss the 850 ps output budget by 160 ps. Ready is now
       registered, so no AXI output depends on an AXI input, and the first transfer completes at the 10th edge.
     - bench ``reset_root``; control unit bench
   * - SR-5
     - The observation write ran 528 samples into a 512-sample buffer and overwrote samples 0 to 15.
     - serious
     - Both writes stop at 512 samples, and rows exist only where the reference index plus ALIGN_OFFSET is below 512.
     - bench ``capture``
   * - SR-6
     - Rows were generated with the previous capture's ALIGN_OFFSET.
     - serious
     - Rows start only on COMMAND.rows_start, which firmware writes after setting the offset, and both buffers stay
       readable until then.
     - bench ``capture``

Review of the 1.2 GHz grade's plan
----------------------------------

The grade's plan (doc/grade_1200.rst) and the specification's section Speed grade 1.2 GHz were reviewed by a reviewer
with no part in them, against the RTL, the constraints, the flow's hooks and the grade's limits. The reviewer worked
the clock-gate change through a stand-alone Icarus model of dpd_clocks with 200 random rst_n pulses, and compared the
pin placement of the grade's trial with release 1.0's. Everything else was read. The plan now carries each fix. The
column "Held by" names the check of the grade's closure that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Held by
   * - GR-1
     - A clk_root register that loads ``engine_active | engine_reset`` at the phase 2 to 3 edge takes the old value of
       ``divided_rst_n``, which changes at that same edge, so an idle engine gets one clk_div4_engine pulse too many after
       the release. Without a reset value the register can also lose the first shared edge after rst_n (DR-02). The
       model differs on 73 of 5,695 gate pulses.
     - serious
     - Register only ``engine_active`` (``engine_active_q``, cleared by root_reset) and keep ``engine_reset`` as it is:
       ``div4_tick & (engine_active_q | engine_reset)``. The model then differs on none. An assertion in the grade's
       dpd_clocks compares ``engine_active_q`` with ``engine_active`` at every ``div4_tick``, and the plain version
       above is its failing input.
     - the assertion in all twelve bench runs; its bad input
   * - GR-2
     - The flow places pins from the placement and the bands, which move with the synthesized area. The trial's pins
       differ from release 1.0's on 416 of 768 pins (clk_root from x 77.676 to 77.772 um), so the grade would not be a
       drop-in.
     - serious
     - The grade's floorplan places and fixes every pin from a pin table that a committed script writes from release
       1.1's database, committed beside it. Sign-off's own ``[frozen]`` check holds ports, pins, pin order and outline
       against release 1.1's final database, so the grade's chain also rebuilds that database.
     - sign-off ``frozen``
   * - GR-3
     - ORFS's post-placement repair writes a database that the clock tree step does not read, and it repairs only
       negative slack, while the rotator has +16.0 ps at placement and loses about 81 ps on the way to routing. VT
       recovery runs before it, so nothing holds the SLVT share after it. A quarter of the path in SLVT gives about
       110 ps, not the 141 ps needed at placement.
     - serious
     - A stage of our own between placement and the tree: setup repair with a margin of 140 ps and VT swap, VT
       recovery again, and the result written back as the placed database. The SLVT share is checked after the tree.
     - placed timing in runs/; own ``layout-check``
   * - GR-4
     - Keeping each port's share of the period takes 46 to 97 ps from the SoC's side of every port, and the SoC's
       control bridge must close at 600 MHz on axi_aclk. Scan chains, netlist, SPEF, GDS and abstract also change, so
       more than the timing views and clock frequencies differ between grades.
     - serious
     - The shares are the specification's (the grade's limits), and the block meets them. The integration notes get a
       section on the grade that lists every change the SoC sees, the port budgets in picoseconds for both grades, and
       the block's margin against the 1.0625 GHz budgets as well.
     - integration notes
   * - GR-5
     - The grade's limits keep the macro power of the 1.0625 GHz grade (2.5, 2.0 and 0.6 mW). Read every clk_root cycle,
       the macros draw about 13% more at 1.2 GHz (13.7 instead of 12.1 mW with three taps), and the block about 56
       instead of 49.6 mW, so sign-off's IR drop will read low (estimates from the clock ratio).
     - serious
     - Listed in signoff/pending as ``grade_1200_macro_power``. The grade's IR figure is reported with the scaled
       estimate beside it, and the integration notes give the grade's supply current.
     - signoff/pending
   * - GR-6
     - The testbench sees only the ports and is held fixed, so it cannot count clk_div4 edges to show that the gate
       change leaves them alone.
     - minor
     - The assertion of GR-1 in the RTL does it. The fallback of a fifth CORDIC stage has its own acceptance figure,
       the row rate of the engine's unit testbench.
     - GR-1's assertion
   * - GR-7
     - The synchronizers of the observation FIFO have about 1.5 ns to resolve instead of 1.7 ns. "Negligible" is not
       shown: with a time constant of 50 ps and an aperture of 20 ps (assumed; the kit has no metastability data) the
       mean time between failures of one pointer crossing is about 17 days, and the shorter period costs a factor of
       e^(200 ps / tau).
     - minor
     - The grade's integration notes give the mean time between failures of both grades for a stated time constant and
       aperture, and say that clk_obs must not be locked to clk_root. A third flop, which spends the FIFO's one-word
       margin, is taken only if the figure is too low for the SoC.
     - integration notes
   * - GR-8
     - The plan's hand-off lacked release 1.2's Liberty models and their check, the view names were the same in both
       grades, and the constraints fall back to the 1.0625 GHz grade without a word when SARDOAL_GRADE is unset.
     - minor
     - The grade's hand-off includes the models and the model check of release 1.2. File and library names carry the
       grade, while the cell and macro stay ``sardoal_dpd``. Each stage of the grade checks the clk_root period that
       its constraints read.
     - hand-off steps of the grade
   * - GR-9
     - The crossing table's generated reason for clk_div2 to clk_root ("pessimistic by at least one period") is wrong
       for the new register, whose window is exactly one period.
     - minor
     - The grade's crossing table states the window of the new register.
     - crossing table of the grade
   * - GR-10
     - The fallback of a fifth CORDIC B stage is under-described. The rotator's stage count is one parameter for A and
       B, and the engine's pipeline offsets for B move by one. The row rate depends on the overlap of rows, so it may
       grow by several cycles.
     - note
     - The plan names the separate stage map for B and the moved offsets, and keeps its rule: taken only if the unit
       testbench measures at most 240 clk_div4 cycles a row.
     - engine unit testbench
   * - GR-11
     - Figures: 13 cycles at 941 ps are 12.2 ns, not 13.8 ns. The budgets keep the shares that the limits give, which
       round the 1.0625 GHz shares, so pt_in is 442.75 ps and not 442.71 ps.
     - note
     - Corrected in the specification.
     - none needed

Checked and found sound: no clk_div2 or clk_div4 edge falls between the phase 2 to 3 edge and the low phase in which the
gate's latch samples, for every divided-clock input of ``engine_active``; the reset release sequence and the minimum
reset lengths carry over in cycles; shared edges and ``div4_edge`` are unchanged, and the windows between clk_root,
clk_div2 and clk_div4 stay one and two clk_root periods without a multicycle path; the FIFO's margin and capture window
are counted in cycles; hold on the study database does not depend on the period; the forward and pass-through latencies
are untouched by the engine changes; the I/O arithmetic (454 and 392 ps), the 3% uncertainties and the scan budgets
are right; the macros' minimum period (157 ps) is no limit; the register map and interrupt are unchanged; and the build
stays under five hours (about three hours from clean4's stage times).

Review of the loop alignment filter
-----------------------------------

The alignment filter and the firmware alignment (specification, section Loop alignment) change the architecture, so
the changed plan was reviewed in the same way, against the requirements and the plan. The reviewer modelled the cases
with model/loop.py and model/pa.py and synthesized the filter alone at SS. The plan then had eight taps. The first
synthesis of the block confirmed LA-2 (140,275 cells against 108,300, 65.4% at the start), and the filter was cut to
six taps with Booth multipliers, which keep the filter's error on the test signal at -66 dB and the float reference's
figures (specification, section Alignment filter).

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LA-1
     - The plan bounds no frequency offset of clk_obs. A capture spans 1,024 clk_root samples, so 20 ppm moves the
       fraction by 0.02 samples within one capture, beyond the 1/64 sample that costs about 8 dB, and the fraction moves
       0.005 samples in less time than firmware needs to measure it.
     - serious
     - clk_obs must come from the same reference as clk_root and stay within about 0.3 ppm of half its frequency, the
       offset at which the fraction moves 0.005 samples in the 15 us that firmware takes between the measuring capture
       and the next (specification, section Loop alignment; integration notes, section Clocks). Firmware measures every
       capture that feeds rows and forms rows only from one whose own windows confirm the alignment.
     - the bench's alignment runs at exactly half the clk_root rate; at the bench's default offset of 0.53 ppm step 4
       did not converge in four settings (the fraction moved 0.008 samples between captures)
   * - LA-2
     - The filter alone synthesizes to about 17,400 to 18,400 cells, some 2,100 um2 placed, about 7 points of
       utilization. It cannot be added by a metal-only change, and the plan gives neither its area nor its place.
     - serious
     - Both levels of release 1.4 are laid out again from RTL at the fixed outline, with the filter in the capture band.
       Six taps with Booth multipliers add about 21,000 cells, and the start utilization is 60.9% against the
       specification's 52%, listed in signoff/pending.
     - sign-off of both levels
   * - LA-3
     - After a fit the predistorted dac_out has power beyond the filter's band of +-0.2 of the clk_root rate, where the
       least-squares design is wrong by -26 to -30 dB at 0.3. The reference error then rises from -75 dB to about -53 dB,
       the error of a 0.005-sample delay, and a second fit's residual is 2.8 to 4.4 dB worse than with an exact reference.
     - minor
     - None in hardware: a wider band is worse and 16 taps gain only 4 dB for twice the area. The specification states
       the floor and gives the Convergence figures for the first fit from a cold start.
     - none: no run fits twice
   * - LA-4
     - R has a condition number of 2.3e6. In single precision R^-1 g(c) is off by up to 924 LSB, and the reference error
       rises to -22 dB.
     - serious
     - The specification requires double precision for the coefficients and for the search.
     - model/loop.py and the testbench, both in double precision
   * - LA-5
     - The procedure can set ALIGN_OFFSET outside 0 to 31 (L = 31 and t = 31.4 give A = 32), and the search near the end
       of the range reads outside the window.
     - serious
     - Step 3 moves LOOP_DELAY by A - 8 when A falls outside 2 to 29, so the lag returns to about 8.
     - none: the testbench's delays keep A near 8
   * - LA-6
     - A write to ALIGN_FILTER during a capture changes the reference partway through it, tap pair by tap pair, and the
       capture still ends good.
     - serious
     - The register block refuses ALIGN_FILTER0 to ALIGN_FILTER2 with SLVERR while capture_busy is set.
     - bench ``regs``
   * - LA-7
     - With each 16 x 16 product in one clk_div2 stage, the stage arrives at 1,636 ps at SS (placed alone, ideal
       clocks), beyond the 1,617 ps that the 1.2 GHz grade leaves.
     - serious
     - Each product is a radix-4 Booth multiplier, with half the partial-product rows of an array, in a stage of its own,
       and the sum, rounding and saturation take the next stage.
     - sign-off timing of both levels
   * - LA-8
     - c = 2A - D lies in (-0.5, 1.5], but the plan gave the filter's range as -0.5 <= c < 1.5.
     - minor
     - The specification gives (-0.5, 1.5]. The coefficients at 1.5 mirror those at -0.5.
     - none needed
   * - LA-9
     - The interface's section Windows still defined reference sample i as the dac_out register, and the crossing table
       did not list the value before it.
     - minor
     - Both are corrected.
     - none needed

Checked and found sound: the c = 0.5 coefficients; the Q2.14 range over every c (-4,090 to 16,501) and the DC gain
(within -75 dB); the 35-bit sum for any register values; the filter's error on the test signal (-75 to -78 dB); the
1/64-sample sensitivity (10.7 dB of fit residual and 8.7 dB of normalized error over ten windows); the search's
accuracy (within 0.002 clk_root samples at delays of 15.5 to 17.3, with and without predistortion), the signs of D and
c, and a move of the FIFO latency by one sample, which leaves c valid; the delay line, whose four pairs hold the eight
values of sample i after edge E0 + 3 + i; and the reset values.
