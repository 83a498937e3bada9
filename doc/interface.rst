Sardoal-DPD interface
=====================

This document states what is seen at the ports and through the registers of ``sardoal_dpd``, fully enough to verify the
block from. The sample formats are two's complement throughout. Timing budgets and pin sides are in doc/specification.rst.

Ports
-----

================ ===== ====== ========== =================================================================================
Port             Dir   Bits   Clock      Meaning
================ ===== ====== ========== =================================================================================
clk_root         in    1                 master clock, 1.0625 GHz (941.176 ps)
clk_scan         in    1                 scan shift clock, 10 ns, used only when scan_mode = 1
rst_n            in    1      async      block reset, active low
scan_mode        in    1      static     1 selects scan shift: dividers bypassed, clk_scan on every register
scan_en          in    1      clk_scan   scan shift enable, unused until the chains are stitched
scan_in          in    8      clk_scan   chain inputs, unused until the chains are stitched
scan_out         out   8      clk_scan   chain outputs, 0 until the chains are stitched
tx_in_data       in    32     clk_root   [15:0] I, [31:16] Q, Q1.15
tx_in_valid      in    1      clk_root   sample valid
dac_out_data     out   32     clk_root   [15:0] I, [31:16] Q, Q1.15
dac_out_valid    out   1      clk_root   tx_in_valid delayed by 13 cycles
pt_in_data       in    256    clk_root   soft-bit bus, passed through unchanged
pt_in_valid      in    1      clk_root   pass-through valid
pt_out_data      out   256    clk_root   pt_in_data of 2 cycles earlier, held while pt_out_valid = 0
pt_out_valid     out   1      clk_root   pt_in_valid delayed by 2 cycles
clk_obs          in    1                 observation clock, 531.25 MHz nominal, asynchronous
obs_rst_n        in    1      async      observation-side reset, active low
obs_in_data      in    48     clk_obs    [23:0] I, [47:24] Q, full scale 2^23
obs_in_valid     in    1      clk_obs    observation sample valid
axi_aclk         out   1                 clk_div2 forwarded (531.25 MHz), the clock of every AXI port and irq
axi_awvalid      in    1      axi_aclk   write address valid
axi_awready      out   1      axi_aclk   write address ready
axi_awaddr       in    16     axi_aclk   write byte address
axi_wvalid       in    1      axi_aclk   write data valid
axi_wready       out   1      axi_aclk   write data ready
axi_wdata        in    32     axi_aclk   write data
axi_wstrb        in    4      axi_aclk   write strobes, must be 4'hF
axi_bvalid       out   1      axi_aclk   write response valid
axi_bready       in    1      axi_aclk   write response ready
axi_bresp        out   2      axi_aclk   2'b00 OKAY, 2'b10 SLVERR
axi_arvalid      in    1      axi_aclk   read address valid
axi_arready      out   1      axi_aclk   read address ready
axi_araddr       in    16     axi_aclk   read byte address
axi_rvalid       out   1      axi_aclk   read data valid
axi_rready       in    1      axi_aclk   read data ready
axi_rdata        out   32     axi_aclk   read data, 0 with SLVERR
axi_rresp        out   2      axi_aclk   2'b00 OKAY, 2'b10 SLVERR
irq              out   1      axi_aclk   level interrupt, active high
================ ===== ====== ========== =================================================================================

The ports appear in the module header in the order of this table. AXI4-Lite protection and cache signals are not
provided.

Sample ports
------------

Transmit path
~~~~~~~~~~~~~

A sample presented with tx_in_valid = 1 at a clk_root edge leaves on dac_out exactly 13 edges later with dac_out_valid = 1.
The actuator takes one sample per cycle and does not stall. A cycle with tx_in_valid = 0 enters the tap delay line as zero,
so a sample that follows a gap sees zeros in place of the missing samples on its delayed taps, and the output for that cycle
carries dac_out_valid = 0. While ``tables_valid`` (STATUS bit 7) is 0, dac_out_data equals tx_in_data of 13 cycles earlier,
bit for bit, when that cycle had tx_in_valid = 1, and 0 when it had tx_in_valid = 0. After the first swap each output
sample is computed from one table half, selected by STATUS.bank, for all its taps. The arithmetic is in doc/actuator.rst.

Pass-through
~~~~~~~~~~~~

pt_out_valid follows pt_in_valid by exactly 2 clk_root cycles. When pt_out_valid = 1, pt_out_data equals pt_in_data of 2
cycles earlier. When pt_out_valid = 0, pt_out_data keeps the last word that was passed with valid set, except that the
first clk_root edge after rst_n falls may load the word in flight.

Observation input
~~~~~~~~~~~~~~~~~

obs_in_data is accepted into an eight-word FIFO at each clk_obs edge with obs_in_valid = 1 while the FIFO is not full.
A sample offered while the FIFO is full is dropped, and if that happens during a capture the capture ends as bad. The FIFO
is flushed at each capture start, and obs_in may run freely between captures. The flush discards every word that the FIFO
took before its write side saw the capture start, a few clk_obs cycles after the capture_start edge, so a good capture
holds consecutive words of the stream. The capture rounds each part to 16 bits as sat16((x + 128) >>> 8).

AXI4-Lite slave
---------------

The slave runs on axi_aclk with a 16-bit byte address and 32-bit data, and handles one transaction at a time. When the
idle slave sees axi_awvalid and axi_wvalid both high at an axi_aclk edge, it raises axi_awready and axi_wready together for
the next cycle, and the write is accepted at the following edge. A read is accepted in the same way with axi_arready, one
cycle after the idle slave sees axi_arvalid. A request is thus accepted at the second edge that sees it, and the master
must hold it until then as AXI requires. The response (axi_bvalid or axi_rvalid) is held with its data until the master
takes it with axi_bready or axi_rready. No new transaction is accepted until the response has been taken. The slave
is idle after the edge that takes a response, so a request held meanwhile raises its ready outputs at the next edge and
is accepted at the second edge after the response edge.

Every ready and valid output and irq comes from a clk_div2 register through one AND gate, and no output depends
combinationally on an AXI input, so both sides of the port have the 850 ps budgets against axi_aclk.
An address whose low two bits are not zero is unmapped and gets SLVERR, whatever its upper bits.

A write counts as presented when axi_awvalid and axi_wvalid are both high, and a read presented with only one of them
is taken first. If a write and a read are both presented in one cycle while the slave is idle, the write is done first
and the read is accepted after the write response has been taken. A read therefore returns the value after the write,
for example a read of IRQ_STATUS presented together with a write of 1 to one of its bits returns that bit cleared.

A response is given at most 16 axi_aclk cycles after the transaction is accepted. Register accesses and refused
window accesses answer in less. A table write, a software swap and a coefficient read go to the clk_div4 domain and are
answered within 4 clk_div4 cycles (8 axi_aclk cycles) of reaching it. A capture buffer read waits for the macro read.

Responses
~~~~~~~~~

================================================================== ============ ==============================================
Case                                                               Response     Effect
================================================================== ============ ==============================================
mapped address, access allowed                                     OKAY         as the register map states
unmapped address                                                   SLVERR       none; a read returns 0
write with axi_wstrb other than 4'hF                               SLVERR       none
write to a read-only register or window                            SLVERR       none
read of a write-only register (COMMAND) or the table window        see below    COMMAND reads 0 with OKAY; the table window
                                                                                gives SLVERR
COMMAND bit not allowed, or more than one bit set (see COMMAND)    SLVERR       none for any bit of that write
REF_WINDOW or OBS_WINDOW read while capture_busy, rows_busy or     SLVERR       none
CONTROL.capture_reset is set
ALIGN_FILTER0 to ALIGN_FILTER2 write while capture_busy            SLVERR       none
TABLE_WINDOW write (gain or slope) to a tap at or above TAPS       SLVERR       none
TABLE_WINDOW slope write while engine_refill or swap_pending       SLVERR       none; the staged gain word is kept
COMMAND.table_swap while engine_refill or swap_pending             SLVERR       none
COEF_WINDOW read while CONTROL.engine_reset, engine_busy or        SLVERR       none
engine_refill is set
COEF_WINDOW read before any refill has completed since rst_n, or   SLVERR       none; the read returns 0
after a refill that CONTROL.engine_reset cut short
================================================================== ============ ==============================================

Register map
------------

=============== ================ ======== =========== ===================================================================
Offset          Name             Access   Reset       Contents
=============== ================ ======== =========== ===================================================================
0x0000          ID               RO       0x53445044  block identifier
0x0004          CONTROL          RW       0x0         engine and capture control
0x0008          COMMAND          WO       reads 0     one-shot commands
0x000C          STATUS           RO       0x0         live state
0x0010          IRQ_STATUS       RW1C     0x0         interrupt events
0x0014          IRQ_ENABLE       RW       0x0         interrupt enables
0x0018          LOOP_DELAY       RW       8           [9:0] observation start, decimated samples
0x001C          ALIGN_OFFSET     RW       8           [4:0] alignment offset for rows
0x0020          ROW_COUNT        RW       256         [9:0] maximum rows generated per rows_start
0x0024          FIT_ROWS         RW       128         [9:0] rows absorbed per fit
0x0028          FORGET_K         RW       8           [3:0] forgetting factor 1 - 2^-FORGET_K
0x002C          ROWS_TAKEN       RO       0x0         [15:0] rows absorbed since the engine's reset
0x0030          ALIGN_FILTER0    RW       0x0         alignment filter taps 0 and 1
0x0034          ALIGN_FILTER1    RW       0x40000000  alignment filter taps 2 and 3
0x0038          ALIGN_FILTER2    RW       0x0         alignment filter taps 4 and 5
0x1000-0x17FC   REF_WINDOW       RO                   reference buffer, sample (offset - 0x1000) / 4
0x1800-0x1FFC   OBS_WINDOW       RO                   observation buffer, sample (offset - 0x1800) / 4
0x2000-0x23FC   TABLE_WINDOW     WO                   idle half of the gain tables
0x3000-0x306C   COEF_WINDOW      RO                   coefficients of the last fit
=============== ================ ======== =========== ===================================================================

Unused bits of a register read as 0 and ignore writes. All reset values are those after rst_n.

LOOP_DELAY is taken at capture_start, and ALIGN_OFFSET and ROW_COUNT at rows_start. A later write acts on the next
capture or row pass. The alignment filter is used on every reference sample of a capture, so ALIGN_FILTER0 to
ALIGN_FILTER2 refuse writes while a capture runs. ALIGN_FILTERk holds tap 2k in bits [15:0] and tap 2k + 1 in bits
[31:16], each a signed Q2.14 coefficient (0x4000 is 1.0). The specification's section Loop alignment gives the filter
and the firmware that sets it.

CONTROL
~~~~~~~

===== ================ ========================================================================================
Bit   Field            Meaning
===== ================ ========================================================================================
0     engine_enable    1 lets the engine take rows
1     auto_swap        1 requests the table swap as soon as a fit's refill is done; 0 waits for COMMAND.table_swap
2     engine_reset     1 holds the engine (clk_div4 domain) in reset; hold it for at least 4 clk_div4 cycles
3     capture_reset    1 holds the capture unit in reset; hold it for at least 4 clk_div4 cycles
===== ================ ========================================================================================

COMMAND
~~~~~~~

===== ================ ======================================================================================
Bit   Field            Accepted when
===== ================ ======================================================================================
0     capture_start    capture_busy = 0, rows_busy = 0 and capture_reset = 0
1     rows_start       the last capture ended good (capture_done = 1, capture_bad = 0), rows_busy = 0 and
                       capture_reset = 0
2     table_swap       engine_refill = 0 and swap_pending = 0
===== ================ ======================================================================================

A write with more than one of bits 0 to 2 set gets SLVERR and does nothing.
A write of 0 is accepted and does nothing.

STATUS
~~~~~~

===== ================ ======================================================================================
Bit   Field            Meaning
===== ================ ======================================================================================
0     capture_busy     a capture is writing the buffers
1     capture_done     the last capture has ended, good or bad
2     capture_bad      the last capture ended bad (FIFO underflow or overflow)
3     rows_busy        rows are being generated or wait at the handshake
4     engine_busy      a row is in flight in the engine
5     engine_refill    the engine is writing the idle table halves
6     swap_pending     a swap has been requested and not yet acknowledged
7     tables_valid     the tables have been swapped at least once since rst_n
8     bank             half that the actuator reads (0 lower, 1 upper)
===== ================ ======================================================================================

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

===== ================ ======================================================================================
Bit   Field            Set when
===== ================ ======================================================================================
0     capture_done     a capture ends good
1     capture_bad      a capture ends bad
2     fit_done         a fit's refill has completed
3     swap_done        a table swap has taken effect at the actuator (release 1.1; in release 1.0 the bit reads 0
                       and ignores writes)
===== ================ ======================================================================================

Writing 1 to an IRQ_STATUS bit clears it. An event in the same cycle as the write that clears its bit leaves the bit set.
irq is the OR of IRQ_STATUS & IRQ_ENABLE, registered one axi_aclk cycle behind them.

swap_done is set when a swap request is acknowledged: STATUS.swap_pending falls and STATUS.bank has changed. Both
happen at the one clk_root edge where the actuator takes swap_ack (section Swap handshake). The register block keeps
the bank bit of the clk_div2 edge before and sets the bit at the first clk_div2 edge that sees STATUS.bank differ from
it, one or two clk_root cycles after the flip. Every acknowledged swap sets it, whether COMMAND.table_swap or
CONTROL.auto_swap requested it. Two swaps are at least four clk_root cycles apart, so each one is seen.

Resets and swap_done:

* rst_n clears IRQ_STATUS.swap_done and IRQ_ENABLE.swap_done, like the other bits, at the first axi_aclk edge after the
  restart (clocks and resets document, section Reset sequencing). A swap that rst_n cuts short, requested but not yet acknowledged
  when rst_n falls, is lost: swap_rst_n clears swap_request, swap_ack and bank, and no bit is set. The return of bank to
  0 under rst_n leaves no bit set either: bank returns to 0 at the first clk_root edge after rst_n falls, together with
  the clk_div2 reset, and every clk_div2 edge after that edge finds the clk_div2 reset asserted, up to its release.
  A swap acknowledged just before rst_n falls may still set the bit at that last edge, but the bit is cleared at the
  restart and irq is masked from the fall of rst_n, so it is never seen.
* CONTROL.engine_reset clears neither bit. A swap that was requested before it, by software or by a refill that ended,
  is completed by dpd_engine_port, which is outside the engine reset, and sets swap_done. A refill that the engine reset
  cuts short requests no swap, so auto_swap then sets nothing, and the tables and bank do not change. A refill is cut
  short when the engine takes its reset at or before the clk_div4 edge that ends the refill. A refill that ends at an
  earlier clk_div4 edge than the one at which the engine takes its reset has completed, even when CONTROL.engine_reset
  is already set in the register block at that edge. It raises fit_done, requests its swap with auto_swap, and its coefficients are readable once the reset is
  released.
* A swap acknowledged at the clk_div2 edge where CONTROL.engine_reset is cleared, or at any edge while it is set, sets
  the bit as at any other edge. Under rst_n no swap can be acknowledged at the release of the clk_div2 reset, since
  swap_rst_n releases at the same clk_root edge and both swap toggles are 0: the first swap needs a request accepted
  after the release. An event at a clk_div2 edge where the clk_div2 reset is still asserted is lost, as for every bit.

Windows
~~~~~~~

The reference and observation windows read one 16 + 16-bit sample per address as {Q[15:0], I[15:0]}. Reference sample i
is the alignment filter's output around the dac_out data register at the (i + 1)-th clk_div2 edge after the
capture_start edge (specification, section Alignment filter), and with the reset coefficients it is that register's
value. The buffer thus holds one in two transmitted samples. The capture_start edge is the second clk_div2 edge after
the edge that accepts the COMMAND write. Observation sample k is the (k + LOOP_DELAY - 8)-th word popped from the FIFO after the flush. Between
captures both windows are readable, until rows_start. The buffers keep their contents through all resets, and only a
capture overwrites them.

The table window is write-only. For the address 0x2000 + offset, tap = offset[9:8], bin = offset[7:3], and offset[2]
selects the word.

========== ===================================== =============================================================================
offset[2]  Data                                  Effect
========== ===================================== =============================================================================
0          {gain Q[15:0], gain I[15:0]}          staged in the register block (OKAY for a tap below TAPS)
1          {slope Q[15:0], slope I[15:0]}        the 64-bit word {slope Q, slope I, staged gain Q, staged gain I} is written
                                                 to bin ``bin`` of table ``tap`` in the idle half (the half not selected by
                                                 STATUS.bank)
========== ===================================== =============================================================================

Gains and slopes are signed Q2.14. A software load therefore writes the gain word and then the slope word for each bin,
and then writes COMMAND.table_swap.

The coefficient window returns, at word w = (offset - 0x3000) / 4, part I (w even) or part Q (w odd) of coefficient w / 2,
in element order (doc/capture.rst) and in the 32-bit format given in doc/engine.rst. The coefficients are those of the
last fit whose refill ran to its end. Until the first such refill after rst_n, every coefficient read gets SLVERR and
returns 0, and so does every read after a refill that CONTROL.engine_reset cut short, until the next refill completes.
An engine reset while no refill runs leaves the coefficients readable. A read in the first clk_div4 cycle after the
refill ends is answered with OKAY.

Requests that meet
------------------

==================================================== ===================================================================
Meeting                                              Outcome
==================================================== ===================================================================
AXI write and read in the same idle cycle            the write first, then the read, which sees the written value
IRQ event and a clear of its bit in one cycle        the bit stays set
Table write port: engine refill and window write     a window write that reaches the clk_div4 domain during a refill or
                                                     while a swap is pending gets SLVERR; one accepted before the refill
                                                     starts is overwritten, since the refill writes every word of the
                                                     idle half of every tap
Capture buffer port: capture and window read         a window read while the capture or rows run gets SLVERR at once; a
                                                     capture or rows can only start by a later AXI write, and an accepted
                                                     window read always completes first
R-factor port: engine and coefficient read           a coefficient read while a row is in flight, during a refill or in
                                                     engine reset gets SLVERR; an accepted read is served before the
                                                     engine takes its next row
Engine swap and a software table load                table writes are refused while the engine refills or a swap is
                                                     pending; a load cannot land in a half that is about to be read
Software swap and engine swap                        the engine's request wins; a COMMAND.table_swap seen at the same
                                                     clk_div4 edge still sees engine_refill or swap_pending and gets
                                                     SLVERR, and only one toggle results
Two swaps in a row                                   the second is refused until swap_ack equals swap_request
==================================================== ===================================================================

Internal handshakes
-------------------

These handshakes are not at the ports, but they decide what the registers show and the testbench checks them through
assertions. The edges of clk_div2 and clk_div4 both fall on clk_root edges. A clk_div2 edge that is also a clk_div4 edge is
a shared edge, and the clk_div2 logic knows it by div4_edge = 1.

Row handshake
~~~~~~~~~~~~~

The capture unit raises row_valid (a clk_div2 register) with row_data and holds both until the row is taken. The engine
raises row_ready (a clk_div4 register) for one clk_div4 cycle when it can take a row. A row passes at the clk_div4 edge
where both are high, and the capture unit counts it only at a shared edge. It does not count one row twice when it
samples row_ready at the clk_div2 edge in between. With clk_root edges numbered so that the shared edges are 0, 4, 8 and
so on, an engine that raises row_ready at edge 4 takes the row at edge 8. The capture unit ignores row_ready at edge 6 and
loads the next row at edge 8. row_data is 15 elements of {Q[15:0], I[15:0]}, elements 0 to 13 being basis terms and 14 the
desired (reference) sample.

Swap handshake
~~~~~~~~~~~~~~

swap_request is a toggle on clk_div4 in dpd_engine_port, and swap_ack, bank and tables_valid are clk_root registers in the
actuator. At the first clk_root edge where swap_request differs from swap_ack, bank flips, tables_valid is set and
swap_ack takes the value of swap_request, one clk_root period after the request. The engine writes the tables again only
after it sees swap_ack equal to swap_request. STATUS.swap_pending shows the difference. The last read of the old half
comes two clk_root cycles after the flip and the earliest following write at least eight, and the two macro ports cannot
meet on one word.

Host requests
~~~~~~~~~~~~~

Table writes, software swaps and coefficient reads pass from the register block to dpd_engine_port as a toggle, with the
operation, address and data held until the acknowledge toggle comes back. Every request is answered within 4 clk_div4
cycles. dpd_engine_port is outside the engine reset, and these requests are answered during an engine reset too.

Resets at the ports
-------------------

=========================== ===============================================================================================
Reset                       Seen at the ports
=========================== ===============================================================================================
rst_n low                   the AXI ready and valid outputs and irq are 0 from the fall of rst_n; from the second
                            clk_root edge after it, dac_out_valid and pt_out_valid are 0 and axi_aclk stays low;
                            obs_in_valid is ignored
rst_n release               axi_aclk restarts within 4 clk_root cycles; AXI ready and valid stay 0 up to the 9th
                            axi_aclk rising edge, which raises the ready outputs of a held request; dac_out equals tx_in
                            delayed by 13 until the first swap
obs_rst_n low               obs_in_valid is ignored; a running capture ends bad; nothing else changes
CONTROL.engine_reset        engine status bits and ROWS_TAKEN read 0; coefficient reads get SLVERR; dac_out unchanged
CONTROL.capture_reset       capture status bits read 0; buffer window reads get SLVERR; dac_out unchanged
=========================== ===============================================================================================

Minimum lengths are 16 clk_root cycles for rst_n (with clk_root and clk_obs running), 8 clk_obs cycles for obs_rst_n
(with clk_obs running), and 4 clk_div4 cycles for each CONTROL reset bit.

First accepted access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ================== ==========================================================================
Reset                       Port or request    First accepted
=========================== ================== ==========================================================================
rst_n                       tx_in, pt_in       the third clk_root rising edge after rst_n rises
rst_n                       AXI                the 10th axi_aclk rising edge after rst_n rises
rst_n                       obs_in             the third clk_obs rising edge after rst_n rises
obs_rst_n                   obs_in             the third clk_obs rising edge after obs_rst_n rises
CONTROL.engine_reset        rows, coefficient  the first clk_div4 edge after the CONTROL write that clears the bit
                            reads
CONTROL.capture_reset       COMMAND, windows   the next AXI transaction after the CONTROL write that clears the bit
=========================== ================== ==========================================================================

The two-flop release of dpd_reset_sync gives the third edge: the synchronized reset rises after the second edge, and the
first edge that sees it high accepts data. A capture started while the FIFO read side is still in reset waits for three
words and begins once both FIFO sides are out of reset.
