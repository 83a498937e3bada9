Sardoal-DPD integration notes
=============================

Sardoal-DPD is delivered as one hard macro, ``sardoal_dpd``, in the ASAP7 kit. Its die is 149.688 um wide and 207.9 um
tall, with the core 2.16 um inside each edge, and the outline is fixed at RTL freeze. The SoC places two copies, one for
each transmit chain. Each copy has its own full set of ports, and the two copies have no signal between them. The ID
register reads the same value in both, so firmware tells them apart by their place in the SoC address map.

The measured figures below come from the run clean1 (one ``make signoff`` from a clean checkout, the hold ECO on its
routed block and the full sign-off run on the ECO's database), and each table that holds a figure names the run that
made it. Pin positions and strap edges were read from the abstract of the earlier run eco1, on the same outline and pin
script. The README gives the sign-off verdict of clean1. Every figure that passes through an SRAM macro rests on the
kit's typical-only macro views and is an estimate.

Placement and orientation
-------------------------

We lay the block out along its data flow, and the SoC floorplan should follow it. The west edge faces the transmit
sample source and the demodulator, the east edge faces the DAC and the LDPC decoder, the north edge faces the
observation receiver, and the south edge faces the transmit PLL, the reset source, the control bridge and the test
controller.

Both copies must be placed in orientation R0, unrotated and unmirrored, with their origin on a multiple of 0.192 um in x
and in y. The west and east pins are on the horizontal layers M4 and M6, the north and south pins on the vertical layers
M5 and M7, and the supply straps on M8 (horizontal) and M9 (vertical). A quarter turn would bring the M4 and M6 pins to
edges where those horizontal layers can't reach them in their own direction, and would turn the straps across the SoC's
grid. A mirror keeps the directions but moves pins off the kit's routing tracks, since the tracks do not lie
symmetrically across the outline. Mirrored about the vertical axis, the M5 pins (48 nm pitch) and the M7 pins (64 nm
pitch) can't both land on tracks for any x offset, and mirrored about the horizontal axis the M4 and M6 pins fail in the
same way. R0 on the 0.192 um grid (the common multiple of the two pitches) puts every one of the 768 signal pins on a
track, assuming the SoC uses the kit's own track offsets.

The LEF abstract blocks M1 to M9 over the whole outline, so SoC routing goes around the block and not across it.

Signal pins
-----------

Positions are measured along the edge from the die's south-west corner, in the abstract of eco1.

====== ============================================ ======== ====== ==================================
Side   Ports                                        Layers   Pins   Position (um, eco1)
====== ============================================ ======== ====== ==================================
West   pt_in_data, pt_in_valid                      M4, M6   257    y 2.19 to 22.57
West   tx_in_data, tx_in_valid                      M4, M6   33     y 22.67 to 37.14
East   pt_out_data, pt_out_valid                    M4, M6   257    y 2.19 to 22.57
East   dac_out_data, dac_out_valid                  M4       33     y 68.94 to 72.88
North  clk_obs, obs_rst_n                           M7       2      x 75.15 and 79.12
North  obs_in_data, obs_in_valid                    M5       49     x 87.37 to 91.98
South  AXI4-Lite port (aw, w, b, ar and r)          M5, M7   114    x 36.88 to 68.24
South  axi_aclk, scan_mode, clk_scan, clk_root,     M5       5      x 71.92 to 77.77
       rst_n
South  irq, scan_en, scan_in[7:0], scan_out[7:0]    M5       18     x 78.92 to 118.38
====== ============================================ ======== ====== ==================================

The pass-through pins sit in the south part of the west and east edges, at the two ends of the 256-bit corridor between
the pass-through register stages. The block is timed with every input driven by BUFx4_ASAP7_75t_R and every output
loading 5 fF. An SoC driver that is weaker, or a heavier load, has to be timed with the Liberty views, which leave the
input driver out.

Port budgets
~~~~~~~~~~~~

The budgets are maximum input and output delays outside the block. They count from the mean clock arrival at the block's
port registers, except on the AXI port, whose budgets count from the axi_aclk pin. Every minimum delay is 0 ps.

============================================ ===============================================================
Ports                                        Budget outside the block
============================================ ===============================================================
tx_in_data, tx_in_valid                      400 ps input delay on clk_root
pt_in_data, pt_in_valid                      500 ps input delay on clk_root
dac_out_data, dac_out_valid                  470 ps output delay on clk_root
pt_out_data, pt_out_valid                    500 ps output delay on clk_root
obs_in_data, obs_in_valid                    750 ps input delay on clk_obs
AXI4-Lite inputs, AXI4-Lite outputs and irq  850 ps on axi_aclk at its pin, in and out
scan_in, scan_out in mode ``shift``          40% of the clk_scan period (4,000 ps), in and out
scan_in, scan_out in mode ``func``           40% of the clk_root period, or of the clk_obs period for chain 7
============================================ ===============================================================

rst_n and obs_rst_n are asynchronous and have no budget at the ports.

Clocks
------

========== ====== ================================ =================================================================
Clock      Pin    Rate                             Notes
========== ====== ================================ =================================================================
clk_root   south  1.0625 GHz (941.176 ps)          master clock of the block
axi_aclk   south  531.25 MHz (1,882.353 ps)        output, clk_div2 forwarded, high for 470 ps of each period
clk_obs    north  531.25 MHz nominal               asynchronous to every other clock, timed at 1,882.353 ps
clk_scan   south  100 MHz (10 ns)                  scan shift only
========== ====== ================================ =================================================================

clk_root feeds the tree of its own registers and, through the divider gates beside the root, the trees of clk_div2 and
clk_div4. Since the port budgets count from the registers and not from the pin, the SoC tree should bring clk_root to
the pin earlier than to its own registers by the block's insertion delay, so that both sides of a port work on the same
edge. The Liberty views carry the minimum and maximum clock tree path of clk_root and clk_obs for the SoC's clock tree
tool. These come from the view sessions and are a different measure from the table below, which gives the late latency
from each clock's source to the register and macro clock pins, with the flow's extraction and one corner a session.

=========== ========== ========== =========================
Clock       SS         FF         Limit (specification)
=========== ========== ========== =========================
clk_root    315.0 ps   191.0 ps   350 ps
clk_div2    330.3 ps   207.7 ps   420 ps
clk_div4    333.2 ps   210.8 ps   420 ps
clk_obs     128.9 ps   76.5 ps    none
=========== ========== ========== =========================

axi_aclk is made inside the block by the free-running clk_div2 gate and leaves on the south edge. It clocks the whole
AXI4-Lite port and irq, and the control bridge must clock its side of the port with it. It is timed as a generated clock
on its output pin and its budgets count from there, so the bridge needs no figure for the block's clock delay to the
pin. In mode ``shift`` the open gate passes clk_scan to axi_aclk, and the bridge sees 100 MHz pulses there.

axi_aclk stops while rst_n is low. It stays low from the second clk_root edge after rst_n falls, and the AXI ready and
valid outputs and irq are 0 from the fall of rst_n itself. A bridge that resets its side of the port on axi_aclk gets no
edges while rst_n is low. After the release, axi_aclk restarts within 4 clk_root cycles. A request that the bridge holds
through the reset sees its ready outputs rise at the 9th axi_aclk rising edge after rst_n rises, and the first transfer
is accepted at the 10th. The edge-by-edge sequence is in "Clocks and resets", section Reset sequencing.

clk_obs comes from the observation receiver and is asynchronous to clk_root and axi_aclk. Inside the block only Gray
pointers and a toggle cross between clk_obs and clk_div2, each through two flops, so SoC timing should treat clk_obs as
unrelated to the other clocks. clk_obs is timed at its nominal rate and must not run faster. clk_scan is used only in
mode ``shift``, and in mode ``func`` the clock multiplexers ignore it.

Resets
------

rst_n and obs_rst_n are active low. Each is asserted asynchronously and released inside the block through two-flop
synchronizers. The functional flops take the synchronized reset on a clock edge, so each reset must be held with its
clocks running for at least the length below ("Sardoal-DPD specification", section Minimum lengths).

====================== ========================================= ========================================================
Reset                  Minimum length                            First accepted access after the release
====================== ========================================= ========================================================
rst_n                  16 clk_root cycles, with clk_root and     tx_in and pt_in at the 3rd clk_root rising edge, obs_in
                       clk_obs running                           at the 3rd clk_obs rising edge, AXI as given under
                                                                 Clocks
obs_rst_n              8 clk_obs cycles, with clk_obs running    obs_in at the 3rd clk_obs rising edge
CONTROL.engine_reset   4 clk_div4 cycles (16 clk_root cycles)    rows and coefficient reads at the first clk_div4 edge
                                                                 after the write that clears the bit
CONTROL.capture_reset  4 clk_div4 cycles (16 clk_root cycles)    COMMAND and windows at the next AXI transaction after
                                                                 the write that clears the bit
====================== ========================================= ========================================================

rst_n resets the whole block, the observation FIFO included. The 16 clk_root cycles span the 8 clk_obs cycles that the
observation side needs only when clk_obs runs at its nominal rate. obs_rst_n resets the observation FIFO alone. The two
CONTROL bits are set and cleared by firmware. After rst_n, dac_out carries tx_in unchanged, 13 clk_root cycles later,
until the first table swap. What each port shows during each reset is in "Sardoal-DPD interface", section Resets at the
ports.

Power and IR drop
-----------------

The block has one supply domain, VDD and VSS, and no power switching. Inside the block the grid has the kit rails on M1
and M2, straps on M5, M6 and M7, and top straps on M8 and M9, which are the supply pins of the abstract. The macros take
their supply at their M4 pins from the M5 straps. The SoC grid joins the top straps.

====== ============ ======= ============== ========= =============================== ===============================
Layer  Direction    Width   Pair pitch     Pairs     Strap edges (um, eco1)          Length (um)
====== ============ ======= ============== ========= =============================== ===============================
M9     vertical     1.6 um  21.6 um        7         VSS at x = 5.36, VDD at x =     y 2.151 to 205.749
                                                     7.36, then every 21.6
M8     horizontal   1.6 um  21.6 um        10        VSS at y = 5.36, VDD at y =     x 2.16 to 147.528
                                                     7.36, then every 21.6
====== ============ ======= ============== ========= =============================== ===============================

The specification limits the static drop to 3% of the supply on each rail, 21 mV at the typical corner's 0.7 V. Drops
add from the SoC's supply through its grid to the block's pins and on through the block's grid to the cells. The block's
own drop is measured from its M8 and M9 pins, and what is left of the 3% is the budget for the SoC grid down to those
pins. The SoC grid has to meet it with both copies drawing their current at once. All of these figures are estimates,
because the macros' power rests on their typical-only views.

===================================== ============================================
Figure                                Value (clean1)
===================================== ============================================
Power of one copy, TT, workload run   49.6 mW, 27.2 mW of it in the macros
Current of one copy at 0.7 V          about 71 mA
Block drop, VDD                       2.24% (15.7 mV, worst at the u_table_1 macro)
Block drop, VSS                       2.20% (15.4 mV)
Left for the SoC grid, VDD            0.76% (5.3 mV)
Left for the SoC grid, VSS            0.80% (5.6 mV)
===================================== ============================================

Scan
----

The block has eight scan chains, and chain k runs from scan_in[k] to scan_out[k]. With scan_mode = 1 both clock
multiplexers select clk_scan, the test enable of every clock gate opens it, and every scan register shifts on clk_scan.
The chains are stitched by placement within one clock domain each, so no chain needs a lockup latch. The reset
synchronizers and the synchronizers of the observation FIFO's pointers and overflow toggle stay plain flops off the
chains. In scan mode the reset synchronizers pass their inputs straight through.

===== ========== =============== ========================
Chain Domain     Length (clean1) scan_out against scan_in
===== ========== =============== ========================
0     clk_div2   1,219           inverted
1     clk_div4   1,238           true
2     clk_div4   1,238           true
3     clk_div4   1,239           inverted
4     clk_root   1,024           true
5     clk_root   1,024           true
6     clk_root   1,025           inverted
7     clk_obs    280             true
===== ========== =============== ========================

The chains were stitched in the placement of clean1 and are unchanged by its ECO, which only inserts hold buffers. The
shift simulation on the netlist after the ECO passes on all eight chains. Every scan register takes the inverted output of the
one before it, because the kit's scan flop has only an inverted output. A bit therefore comes out of a chain after as
many clk_scan edges as the chain has registers, inverted when that number is odd. The flow writes the order of every
chain, register by register, to ``scan_chains.txt`` among the flow's results of the routed run, and the hand-off views
carry it as ``sardoal_dpd_scan_chains.txt``.

The shift protocol is the one that mode ``shift`` is timed for:

- Hold scan_mode = 1 and scan_en = 1, and keep rst_n and obs_rst_n at 1 (released) for the whole shift.
- Hold clk_root and clk_obs low, as the shift simulation does. Mode ``shift`` times no clock but clk_scan.
- Run clk_scan at 100 MHz. Change scan_in while clk_scan is low, and take scan_out before the next rising edge. Both
  ports have 40% of the period outside the block.
- Shift as many edges as the longest chain has registers to load or unload every chain.

Only the modes ``func`` and ``shift`` are timed. A capture with scan_mode = 1 and scan_en = 0 has no constraints, and no
test patterns are part of the hand-off. In mode ``func`` scan_mode and scan_en must be held at 0. scan_out then follows
the last register of each chain, and the scan ports are timed on clk_root (on clk_obs for chain 7).

Hand-off views
--------------

``make views`` writes every view into build/views from the database after the hold ECO (``make eco``).
``make crossings`` writes doc/crossings.rst, the table of the block's clock crossings.

================ ========================= ============= ==================================================================
View             File                      Corner        What it holds and what it leaves out
================ ========================= ============= ==================================================================
GDS              sardoal_dpd.gds           none          routed layout, DRC and LVS clean in clean1. The six SRAM macros are
                                                         the kit's placeholders without layout and stay empty cells.
LEF abstract     sardoal_dpd.lef           none          outline, signal pins, the M8 and M9 supply straps as pins, and an
                                                         obstruction of M1 to M9 over the whole outline
Liberty          sardoal_dpd_ss.lib,       SS (0.63 V,   port timing model of mode ``func`` from the routed parasitics,
                 sardoal_dpd_ff.lib        100 °C), FF   one corner a session, since a generated clock's latency mixes
                                           (0.77 V,      corners when both are loaded. No TT model, no model of mode
                                           0 °C)         ``shift``, no power data and no AXI4-Lite arcs, since clk_div2
                                                         and axi_aclk are generated inside the block. The input driver
                                                         is left out.
Netlist          sardoal_dpd.v             none          gate-level Verilog after the hold ECO, with the chains stitched,
                                                         without supply pins or physical-only cells
SPEF             sardoal_dpd.spef          all           parasitics from the flow's extraction of the routed block. The
                                                         kit has one set of extraction rules for every corner.
Scan chains      sardoal_dpd_scan_chains   none          chain, position, register and clock domain of every scan flop,
                 .txt                                    from scan_in[k] to scan_out[k]
SDC              sardoal_dpd_func_ss.sdc,  SS, FF        constraints of the block alone, one file a mode and corner, with
                 sardoal_dpd_func_ff.sdc,                every figure resolved, for the netlist and SPEF above. The port
                 sardoal_dpd_shift_ss.sdc,               budgets refer to a port register's clock pin, which differs by
                 sardoal_dpd_shift_ff.sdc                corner. ``make views-check`` reads them into a fresh timer
                                                         session and matches sign-off's worst slack within 1 ps.
                                                         The session must read the kit's sequential Liberty without the
                                                         clock-gate condition on the ICG clock arc (Sardoal-DPD hand-off views,
                                                         section Constraints), or mode ``shift`` leaves the divided registers
                                                         untimed.
================ ========================= ============= ==================================================================

Every timing figure through a macro, in the Liberty views and in the block's own sign-off, uses the macros'
typical-only views with a 10% derate and is an estimate until characterized macro views exist.

Release 1.1
-----------

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3, ``swap_done`` (interface, section IRQ_STATUS and IRQ_ENABLE), as a
functional ECO on the routed block of release 1.0. The outline, the pins with their shapes, layers and order, and the
place of every cell of release 1.0 are unchanged, and sign-off's frozen check compares them with release 1.0's database.
A SoC floorplan and top-level routing made for release 1.0 therefore take release 1.1 as it is. Firmware written for
release 1.0 reads bit 3 as 0 there and sees the new bit only if it writes IRQ_ENABLE with bit 3 set.

The three registers of the change join scan chain 0 between ``u_regs/loop_delay[7]`` and ``u_regs/loop_delay[5]``, so
chain 0 holds 1,222 flops and its scan_out is no longer inverted against its scan_in. The other seven chains are as
above. The test program must take the chain description of release 1.1 (``sardoal_dpd_scan_chains.txt`` of its views).

=========== ========== ======================= ========================
Chain       Domain     Length (release 1.1)    scan_out against scan_in
=========== ========== ======================= ========================
0           clk_div2   1,222                   true
1 to 7      as above   as above                as above
=========== ========== ======================= ========================

The views of release 1.1 are written by ``make swap-handoff`` from the ECO's database, into build/views_swap_irq, with
the same files and limits as above. Their Liberty arcs and the crossing table are in the release 1.1 hand-off documents
(doc/release_1_1/views.rst and doc/release_1_1/crossings.rst).

