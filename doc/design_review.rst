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
