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
pointers and toggles cross between clk_obs and clk_div2, each through two flops, together with the FIFO words and
release 1.4's flush point, which are read only after a synchronized pointer or toggle has announced them. SoC timing
should therefore treat clk_obs as unrelated to the other clocks. clk_obs is timed at its nominal rate and must not run faster. clk_scan is used only in
mode ``shift``, and in mode ``func`` the clock multiplexers ignore it.

From release 1.4 with the alignment filter, clk_obs must come from the same reference as clk_root and stay within
about 0.3 ppm of half its frequency. Firmware aligns the observation to the reference to about 1/200 of a clk_root
sample, and the fraction must not move by more than that between two captures some 15 us apart (specification, section
Loop alignment). The FIFO itself works at any offset up to 1,000 ppm, but beyond 0.3 ppm the predistortion loses its
accuracy. A small offset within the bound still sweeps the phase of clk_obs against clk_root (at 0.1 ppm, through a
whole clk_root period every 9.4 ms), as the figures of section Observation FIFO synchronizers assume.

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
synchronizers and the synchronizers of the observation FIFO's pointers and toggles stay plain flops off the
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

Release 1.2
-----------

Release 1.2 times scan capture and adds port models that a SoC timer can use. The layout is release 1.1's, cell for
cell and wire for wire, because capture met setup and hold at every corner on that database without a change (run record
capture1). The netlist, SPEF, GDS, LEF and scan chain file of release 1.1 therefore serve release 1.2
unchanged, and only the timing views and the constraints are new.

Scan capture
~~~~~~~~~~~~

A stuck-at pattern is loaded by shift, captured with one clk_scan edge, and unloaded by the next shift. Mode
``capture`` (Sardoal-DPD specification, section Levels and modes) times the capture edge with every register on
clk_scan. The test program must keep to the protocol that the mode is timed for:

- Hold scan_mode = 1 for the whole test, shift and capture alike, and keep rst_n and obs_rst_n at 1 (released).
- Hold clk_root and clk_obs low. Neither mode ``shift`` nor mode ``capture`` times any clock but clk_scan.
- Shift with scan_en = 1 as above. Set scan_en = 0 while clk_scan is low, at least one full clk_scan period before the
  capture edge, and set it back to 1 at least one period before the first unload edge. Sign-off holds scan_en by case
  analysis in both scan modes. ``make cap-analysis`` times its distribution on its own, launched at the falling edge of
  clk_scan, which gives it half the period that the protocol gives: all 8,290 scan flop enables meet setup with at least
  +3,505.5 ps (SS) and hold with at least +5,040.9 ps (FF) (run clean4).
- Apply the primary inputs of the pattern with 40% of the clk_scan period outside the block, as in shift, and strobe
  the outputs before the next rising edge.
- Give one rising edge of clk_scan at 100 MHz for the capture.

In capture the paths that are crossings in ``func`` (clk_obs to the clk_div2 read side of the observation FIFO and
back, clk_div4 to clk_root, clk_root to clk_div2) are timed inside clk_scan like any other. Under clk_scan the func
trees reach their registers as below, from the clk_scan pin, with the late derate, on release 1.1's database with
sign-off's extraction (``make cap-analysis``, run clean4). The clk_div2 registers are clocked 10.5 ps (SS) and 11.9 ps
(FF) after the clk_obs registers on average, and every crossing class meets hold with at least 11.9 ps at FF.

========  ========  ===============================  ===============================
Tree      Sinks     SS min / mean / max (ps)         FF min / mean / max (ps)
========  ========  ===============================  ===============================
clk_root  3,078     326.4 / 336.7 / 359.3            183.7 / 193.6 / 213.4
clk_div2  1,238     336.5 / 349.0 / 372.1            200.5 / 212.2 / 229.7
clk_div4  3,716     317.1 / 366.1 / 377.5            185.1 / 221.2 / 233.1
clk_obs   290       336.3 / 338.5 / 340.3            198.5 / 200.3 / 202.2
========  ========  ===============================  ===============================

The stand-alone capture constraints are ``sardoal_dpd_capture_CORNER.sdc`` among the release 1.2 views, at SS, TT and FF.
Mode ``capture`` has no Liberty model, so a SoC that times its own paths to the block in capture uses the netlist, the
SPEF and that SDC.

Liberty models
~~~~~~~~~~~~~~

Release 1.2 delivers a Liberty model of ``sardoal_dpd`` in mode ``func`` at SS, TT and FF, each with an early companion
for the timer's min analysis, and a model of mode ``shift`` at each corner. Every model is written by OpenSTA's
``write_timing_model`` from the delivered SDC of its mode and corner, in a session with that corner alone, without the
boundary driver, the derates and the uncertainty of the SDC. The SoC's timer adds its own driver, derates and
uncertainty.

=================================== ======= ===================================================================
File                                Mode    Use
=================================== ======= ===================================================================
sardoal_dpd_ss.lib, _tt.lib,        func    the block in the SoC's mission-mode timing, read as the library
_ff.lib                                     of the corner
sardoal_dpd_ss_early.lib,           func    the same model with the early clock-to-output of every output and
_tt_early.lib, _ff_early.lib                of axi_aclk, read with ``read_liberty -min`` beside the one above
sardoal_dpd_shift_ss.lib, _tt.lib,  shift   the block in the SoC's scan shift timing, every data port on
_ff.lib                                     clk_scan
=================================== ======= ===================================================================

Mode ``capture`` has no Liberty model. Its stand-alone SDC (``sardoal_dpd_capture_CORNER.sdc``) times the block with the
netlist and the SPEF, and a SoC that needs its own paths to the block timed in capture does the same.

Each model carries the case analysis of its mode. The func model assumes scan_mode = 0 and scan_en = 0, the shift model
scan_mode = 1, scan_en = 1 and both resets released, so each must be used only in the SoC mode that holds those values.
In mode ``func`` the scan ports of chains 0 to 3 have no arcs, since their registers are on clk_div2 and clk_div4.

One corner a session
^^^^^^^^^^^^^^^^^^^^

A SoC session reads the models of one corner only, for example at SS:

.. code-block:: tcl

   read_liberty sardoal_dpd_ss.lib
   read_liberty -min sardoal_dpd_ss_early.lib

With the models of several corners in one session, a generated clock's latency mixes them and every view gets the slow
clock-to-output, which hides hold misses at the top.

The model writer keeps only the late delay from a clock to an output. Read alone, the late model makes the block's
outputs change later than they do, and hold at the SoC registers that capture them reads too good, by 16 to 60 ps at SS on release 1.0's database
depending on the port (24 ps on dac_out_data[0], 52 ps on irq). The early model holds the same arcs with each output's
clock-to-output tables moved by its earliest arrival less its latest, both measured in the session that wrote the model,
and ``read_liberty -min`` makes the timer use it for hold. The models of releases 1.0 and 1.1 have no early companion,
so hold at the SoC registers behind their outputs must be timed with the netlist and the SPEF.

The model's setup and hold checks at the inputs are taken with no transition at the port. A SoC driver's transition
makes the first cell inside slower, by about a third of the transition. With BUFx4_ASAP7_75t_R, the driver that the
port budgets assume, the transition at a block input is 16 to 32 ps at SS, so the model reads setup at the inputs up to
about 10 ps better and hold up to about 10 ps worse than the netlist does. A weaker driver moves the first cell further.
The output tables count the port's own wire in their load axis, which makes an output up to 10 ps early at SS when it
drives 5 fF (axi_rdata[0]), and less on a short wire.

The AXI4-Lite port
^^^^^^^^^^^^^^^^^^

The AXI4-Lite port and irq are registered on clk_div2 inside the block, and axi_aclk is clk_div2 forwarded through the
free-running divider gate. OpenSTA's model writer relates a port only to a clock that is declared on a port of the
block. With the func constraints as they are, clk_div2 is declared on the divider gates, so the AXI port gets no arc and
axi_aclk gets arcs related to itself, which mean nothing. The models of releases 1.0 and 1.1 carry those arcs and must
not be used to time the AXI port. Release 1.2 writes each func model a second time in the same session, after clk_div2
and axi_aclk are deleted, so that clk_root reaches the AXI registers and the axi_aclk pin through the divider gate, and
takes the AXI and irq pins from that model.

Every AXI and irq arc of the func model is therefore related to clk_root but stands for clk_div2, and axi_aclk has one
combinational arc from clk_root, which carries the clock to the pin with its delay through the block. Before it deletes
the clocks, the session checks that every register behind the AXI port and irq is on clk_div2, and it stops if one is
not. axi_bresp[0] and axi_rresp[0] are tied low, since the port answers only OKAY or SLVERR, and have no arcs.

The division is not in the model, so the SoC declares it. For an instance ``u_dpd``:

.. code-block:: tcl

   create_generated_clock -name axi_aclk -source [get_pins u_dpd/clk_root] -master_clock clk_root \
     -edges {1 2 5} [get_pins u_dpd/axi_aclk]
   set axi_inputs [get_pins -filter "direction == input" u_dpd/axi_*]
   set axi_outputs [concat [get_pins -filter "direction == output" \
     {u_dpd/axi_a*ready u_dpd/axi_w* u_dpd/axi_b* u_dpd/axi_r*}] [get_pins u_dpd/irq]]
   set_multicycle_path 2 -setup -end -from [get_clocks axi_aclk] -to $axi_inputs
   set_multicycle_path 1 -hold -end -from [get_clocks axi_aclk] -to $axi_inputs
   set_multicycle_path 2 -setup -start -from [get_clocks clk_root] -through $axi_outputs -to [get_clocks axi_aclk]
   set_multicycle_path 1 -hold -start -from [get_clocks clk_root] -through $axi_outputs -to [get_clocks axi_aclk]

``-edges {1 2 5}`` gives axi_aclk the block's own waveform, high for 470.6 ps of its 1,882.353 ps period, which a
``-divide_by 2`` clock would not. With two copies of the block, each instance gets its own generated clock (for example
axi_aclk_0 and axi_aclk_1) and its own four multicycle paths. The bridge's uncertainty on axi_aclk is the block's,
56.47 ps for setup and 8 ps for hold.

The multicycle paths restate the relation that the block's own constraints time. Take a write data bit that the bridge
launches at the axi_aclk edge at 0 ps. The block's register on clk_div2 takes it at the next clk_div2 edge, 1,882 ps
later. The model's setup arc is against clk_root, so without the multicycle path the timer would check it at the next
clk_root edge, 941 ps, half the time that the port has. A setup multiplier of 2 counted on the capturing clock moves the
check to 1,882 ps, and a hold multiplier of 1 on the same side brings the hold check back to the launching edge at 0 ps.
In the other direction the model lets every clk_root edge launch an output, but only the edges where axi_aclk rises do.
A setup multiplier of 2 counted on the launching clock checks the output launched at 0 ps against the bridge's capture at
1,882 ps, and the hold multiplier of 1 checks the launch at 1,882 ps against the same capture. The model QA below times
these constraints against the flat block with its own clocks.

A Liberty model parts the clock paths at its pins, so the timer can't give reconvergence credit for the clock path that
the bridge's axi_aclk shares with the AXI registers, from clk_root through the clock multiplexer and the divider gate.
The AXI checks are therefore pessimistic by up to that credit, 15.4 ps at SS, 10.5 ps at TT and 7.9 ps at FF
(release 1.2, run clean3).

Mode shift
^^^^^^^^^^

In mode ``shift`` every register shifts on clk_scan, and the shift model relates every data port to clk_scan, scan_in
and scan_out among them. axi_aclk carries clk_scan through the open divider gate and has one combinational arc from
clk_scan, so a SoC that runs its bridge in shift mode sees axi_aclk follow clk_scan with the block's delay. The shift model
is written from the delivered shift SDC without its boundary driver and after its generated clock on axi_aclk is deleted,
for the same reason as in mode ``func``. It has no early companion, so hold at a SoC register that captures scan_out
must be timed with the netlist and the SPEF.

Model QA
^^^^^^^^

``make models-qa`` times a small top level that holds one block, the registers of an AXI bridge on its axi_aclk and a
register on one port of each other class, with every block input driven through BUFx4_ASAP7_75t_R. It is timed once
with the block as its models and the constraints above, and once flat with the block's netlist, SPEF and own clocks,
each corner in a session of its own, and neither run has derates or uncertainty. A port passes when its model slack lies
between the flat slack without reconvergence credit and the flat slack with it, widened by 10 ps on each side for the
input transition and the output wire. The table of the comparison at SS, TT and FF is in the release 1.2 hand-off document
(doc/release_1_2/views.rst).

1.2 GHz grade
-------------

The 1.2 GHz grade, ``sardoal_dpd_1200``, is release 1.1's function implemented again for clk_root at 833.333 ps
(Sardoal-DPD specification, section Speed grade 1.2 GHz). It is a drop-in for release 1.1. The module name
``sardoal_dpd``, the outline, every pin with its shape, layer and order, the six macros and the scan ports stay as they
are, and sign-off's frozen check holds the grade's ports, pins, pin order and outline to release 1.1's database. A SoC
floorplan made for release 1.1 therefore takes the grade as it is, and firmware sees the registers of release 1.1.
Everything inside the outline is new, so the SoC takes a new set of views and must time the block again.

=========================== ====================================== ============================================
Item                        1.0625 GHz grade (releases 1.0 to 1.2)  1.2 GHz grade
=========================== ====================================== ============================================
clk_root                    1.0625 GHz (941.176 ps)                1.2 GHz (833.333 ps)
axi_aclk                    531.25 MHz, high for 470.6 ps          600 MHz (1,666.667 ps), high for 416.7 ps
clk_obs                     531.25 MHz nominal                     600 MHz nominal (1,666.667 ps)
clk_scan                    100 MHz                                100 MHz
Port budgets                table below                            table below, 46 to 97 ps shorter
Forward latency             13 clk_root cycles, 12.2 ns            13 clk_root cycles, 10.8 ns
Timing views                ``sardoal_dpd_*``                      ``sardoal_dpd_1200_*``, table below
Netlist, SPEF, GDS, LEF     release 1.1's                          the grade's own, cell and macro ``sardoal_dpd``
Scan chains                 release 1.1's order and lengths        the grade's own order and lengths
Supply current at 0.7 V     about 71 mA                            about 80 mA (estimate, see below)
=========================== ====================================== ============================================

The latencies, the engine's row rate and the minimum reset lengths are counted in cycles and do not change. clk_obs
keeps half the clk_root rate and must not run faster than 600 MHz. The bridge's uncertainty on axi_aclk becomes 50 ps for
setup and 8 ps for hold, and the SoC constraints of section Liberty models hold as they are (``-edges {1 2 5}`` now gives
416.7 ps high in 1,666.667 ps).

Figures from the database
~~~~~~~~~~~~~~~~~~~~~~~~~

The port margins, the synchronizer paths, the supply current and the scan chains below rest on the grade's routed
database and its sign-off. ``make grade-figures`` reads them (sign-off's export and extraction, behind the annotation
check, sign-off's report.json and power table, and the chain file of the grade's flow) and writes the tables into
build/grade_1200_figures. The figures here are those of run grade2, whose database is the one signed off and handed
off (``SIGNOFF PASS`` with ``--release``).

Port budgets
~~~~~~~~~~~~

Each budget keeps the share of its clock's period that the 1.0625 GHz grade gives it, so the SoC loses between 46 and
97 ps on its side of every port. Budgets count from the same references as above, every minimum delay is 0 ps, and the
scan ports keep 40% of their clock's period in every mode.

===========================  ===============  ============  ===============
Ports                        1.0625 GHz (ps)  1.2 GHz (ps)  Difference (ps)
===========================  ===============  ============  ===============
tx_in_data, tx_in_valid      400.00           354.17        45.83
pt_in_data, pt_in_valid      500.00           442.75        57.25
dac_out_data, dac_out_valid  470.00           416.17        53.83
pt_out_data, pt_out_valid    500.00           442.75        57.25
obs_in_data, obs_in_valid    750.00           664.17        85.83
AXI4-Lite inputs             850.00           752.67        97.33
AXI4-Lite outputs and irq    850.00           752.67        97.33
===========================  ===============  ============  ===============

A SoC whose side of a port cannot give up the difference would need the block to meet the 1.0625 GHz grade's budgets
in picoseconds at the grade's clocks. The table gives the worst setup slack of each class with the grade's budget at SS,
and with the 1.0625 GHz budget at SS, TT and FF, which is the first figure less the difference above. Hold does not
depend on the budgets, since every minimum delay is 0 ps. Input slack is taken with the port driven by
BUFx4_ASAP7_75t_R and output slack with 5 fF on the port.

===========================  ==============  ========================  ======  ======  ===========
Ports (grade2)               Setup, SS (ps)  At 1.0625 GHz budget, SS  TT      FF      Hold, worst
===========================  ==============  ========================  ======  ======  ===========
tx_in_data, tx_in_valid      +192.3          +146.5                    +235.2  +275.7  +17.6
pt_in_data, pt_in_valid      +36.4           -20.9                     +84.2   +144.7  +18.7
dac_out_data, dac_out_valid  +177.9          +124.1                    +194.0  +234.5  +60.1
pt_out_data, pt_out_valid    +159.8          +102.6                    +166.2  +201.8  +49.6
obs_in_data, obs_in_valid    +733.6          +647.8                    +715.2  +752.3  +23.9
AXI4-Lite inputs             +361.6          +264.3                    +427.4  +514.0  +55.0
AXI4-Lite outputs and irq    +682.0          +584.7                    +643.1  +674.7  +24.2
===========================  ==============  ========================  ======  ======  ===========

Every port meets the old budget but pt_in, which misses it by 20.9 ps at SS and meets it at TT and FF. Its worst path
runs from pt_in_valid to the enable of the pass-through clock gate, which is also the block's worst setup path. A SoC at
1.2 GHz must therefore give pt_in the grade's budget of 442.75 ps.

Views
~~~~~

``make grade-handoff`` writes the grade's views from its final database into build/views_grade_1200, with the same
contents, checks and model QA as release 1.2, and the document "Sardoal-DPD 1.2 GHz grade hand-off views". Every
file name and Liberty library name carries the grade, so the views of both grades can
sit side by side in one SoC database. The cell, the LEF macro, the netlist module and the GDS top cell stay
``sardoal_dpd``, because the SoC instantiates the block by that name, and a SoC build must therefore read the views of
one grade only.

=================================================== ====================================================================
File                                                Contents
=================================================== ====================================================================
sardoal_dpd_1200.gds, .lef, .v, .spef               layout, abstract, netlist and parasitics of the grade's database
sardoal_dpd_1200_func_ss.lib, _tt.lib, _ff.lib      port models of mode ``func`` (library sardoal_dpd_1200_func_ss and
                                                    so on), with the AXI4-Lite arcs of release 1.2
sardoal_dpd_1200_func_ss_early.lib, and at TT, FF   early companions for the timer's min analysis
sardoal_dpd_1200_shift_ss.lib, _tt.lib, _ff.lib     port models of mode ``shift``
sardoal_dpd_1200_MODE_CORNER.sdc                    stand-alone constraints of ``func``, ``shift`` and ``capture`` at SS,
                                                    TT and FF
sardoal_dpd_1200_scan_chains.txt                    chain, position, register and clock domain of every scan flop
=================================================== ====================================================================

Each Liberty model is written in an openroad session that loads its own corner alone, as in release 1.2, and the
func constraints of every corner are checked for clk_root at 833.333 ps. The rules of section Liberty models hold as
they stand, one corner a SoC session included.

Scan chains
~~~~~~~~~~~

The grade's flow stitches its chains by its own placement, so their order and lengths differ from release 1.1's and the
test program must take the grade's ``sardoal_dpd_1200_scan_chains.txt``. The protocol of section Scan and of release
1.2's scan capture does not change, and clk_scan stays at 100 MHz.

=====  ========  ======  ========================  ====================================
Chain  Domain    Length  scan_out against scan_in  Against release 1.1
=====  ========  ======  ========================  ====================================
0      clk_div2  1,222   true                      same registers, new order
1      clk_div4  1,238   true                      same count, new order
2      clk_div4  1,238   true                      same count, new order
3      clk_div4  1,239   inverted                  same count, new order
4      clk_root  1,024   true                      same count, new order
5      clk_root  1,025   inverted                  one register more
6      clk_root  1,025   inverted                  same count, new order
7      clk_obs   280     true                      same registers, new order
=====  ========  ======  ========================  ====================================

The lengths are grade2's, the same as grade1's. engine_active_q, the grade's one new register, is at chain 4, position
180 of grade2's chain file; chain 5 is the one that grew, since the stitch by placement rebalances the clk_root chains.

Supply current
~~~~~~~~~~~~~~

At 1.2 GHz every register and macro switches 13% more often. The macros are read every cycle of their clocks, so the
macro power that sign-off adds for the IR-drop analysis scales with the clock ratio 1.2 / 1.0625 as well, to 2.83, 2.26
and 0.68 mW for each fakeregfile_64x64, fakeram_256x64 and fakeram7_128x64 (13.69 mW for the six macros instead of
12.10 mW). The grade's sign-off reports the power at its own clocks.

===================================== ================================================================
Figure                                Value (grade2, estimate)
===================================== ================================================================
Power of one copy, TT, workload run   56.6 mW at clk_root 833.333 ps (release 1.1: 49.6 mW at 1.0625 GHz)
Current of one copy at 0.7 V          80.9 mA
===================================== ================================================================

The SoC grid must carry this current for both copies at once within the drop budget of section Power and IR drop. Like
every power figure here, it rests on the macros' typical-only views and is an estimate.

Observation FIFO synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Gray pointers of the observation FIFO cross between clk_obs and clk_div2 through two flops a bit, and each crossing
can fail when its first flop goes metastable and has not resolved by the time the second flop samples it. We take the
mean time between failures of one synchronizer in the usual form

.. code-block:: text

   MTBF = exp(t_r / tau) / (T_w * f_c * f_d)
   t_r  = T_c - t_launch - t_setup

with T_c and f_c the period and rate of the capturing clock, f_d the rate at which the pointer can change (once a cycle
of its own clock, the worst case), t_launch the delay from the first flop's clock pin through its clock-to-output, the
synchronous reset gate and the wires to the second flop's data pin, and t_setup the second flop's setup. Both delays are
taken on the worst bit at SS with sign-off's derates, and the skew between the two flops is left out. The kit gives no
metastability data for DFFHQNx1_ASAP7_75t_L, so the time constant tau and the aperture T_w are assumed. The table uses
an aperture of 20 ps and three values of tau. ``make grade-figures`` computes it (scripts/grade_figures.py).

========== =================================== ======== =========== ========== ======== ============ ============ ==========
Grade      Crossing                            T_c (ps) t_launch    t_setup    t_r (ps) tau 10 ps    tau 20 ps    tau 50 ps
                                                        (ps)        (ps)
========== =================================== ======== =========== ========== ======== ============ ============ ==========
1.0625 GHz write pointer (clk_obs to clk_div2) 1882.4   95.0        10.6       1776.8   8.2e62 years 2.1e24 years 15.2 years
1.0625 GHz read pointer (clk_div2 to clk_obs)  1882.4   96.5        11.7       1774.2   6.3e62 years 1.9e24 years 14.4 years
1.0625 GHz both pointers                                                                3.6e62 years 1.0e24 years 7.4 years
1.2 GHz    write pointer (clk_obs to clk_div2) 1666.7   99.5        8.7        1558.5   2.1e53 years 3.1e19 years 55.3 days
1.2 GHz    read pointer (clk_div2 to clk_obs)  1666.7   94.3        11.2       1561.2   2.8e53 years 3.5e19 years 58.4 days
1.2 GHz    both pointers                                                                1.2e53 years 1.6e19 years 28.4 days
========== =================================== ======== =========== ========== ======== ============ ============ ==========

The 1.0625 GHz rows are release 1.1's database, the 1.2 GHz rows grade2's. The overflow toggle is left out, since it
changes only when a push meets a full FIFO. The figures are for one copy, and the SoC's two copies fail twice as often
together. At tau 20 ps or below no failure is expected in any lifetime at either grade. At 50 ps the grade falls from
years to weeks, because about 216 ps less resolution time divides the figure by about e^(216 / 50), some 75, and the
faster clocks by another 1.28. If the SoC finds the figure too low, a third flop in each synchronizer is the remedy,
which spends the FIFO's one-word margin.

The formula holds only if the phase of clk_obs against clk_root wanders, so that the data edges fall anywhere in the
capture period. Release 1.4 needs clk_obs from the same reference as clk_root, within about 0.3 ppm (section Clocks),
and a small offset inside that bound keeps the phase sweeping. An exactly locked clk_obs, for example from one PLL with a
fixed ratio, leaves a fixed phase. One that falls inside the aperture makes a failure far more likely than the table
says, and one that stays clear of it hides the risk until the phase moves.

Release 1.4
-----------

Release 1.4 corrects the observation FIFO's flush and CONTROL.engine_reset at a refill end (interface, sections
Observation input and IRQ_STATUS and IRQ_ENABLE), and aligns the reference to each observation sample to a fraction of
a clk_root sample with an alignment filter that firmware sets (specification, section Loop alignment), at both grades.
Both are laid out again from RTL. Each is a drop-in for release 1.1: sign-off's frozen check holds its ports, pins, pin
order and outline to release 1.1's database, so a SoC floorplan made for release 1.1 takes either as it is. Firmware
sees the registers of release 1.1 and three more, ALIGN_FILTER0 to ALIGN_FILTER2 at 0x0030 to 0x0038, whose reset
values keep the plain decimated reference of release 1.1, and it must run the firmware alignment of the specification
for the predistortion to work at any loop delay. clk_obs must come from clk_root's reference (section Clocks).
Everything inside the outline is new, so the SoC takes a new set of views and must time the block again. The rules of the sections above
hold as they stand; the figures in sections Release 1.1, Release 1.2 and 1.2 GHz grade are those of release 1.1 and of
run grade2. The tables below are of the layouts with the alignment filter: run align1 at 1.0625 GHz and run align2 for
the 1.2 GHz grade.

=========================== ============================================== ==============================================
Item                        1.0625 GHz grade                               1.2 GHz grade
=========================== ============================================== ==============================================
Views                       ``make r14-handoff``, into build/              ``make grade-handoff``, into build/
                            views_release_1_4, with release 1.2's file      views_grade_1200, file names
                            names ``sardoal_dpd_*``; document               ``sardoal_dpd_1200_*``; document
                            doc/release_1_4/views.rst                       doc/grade_1200/views.rst
Crossing table              doc/release_1_4/crossings.rst                   doc/grade_1200/crossings.rst
Scan chains                 the level's own order and lengths, below        the grade's own order and lengths, below
=========================== ============================================== ==============================================

The flush adds synchronizers and registers on clk_obs and clk_div2, and both flows stitch their chains by their own
placement, so the test program must take the chain file of the views it uses (``*_scan_chains.txt``). The protocol of
section Scan and of release 1.2's scan capture does not change.

=====  ========  ==================  =================  ===========================================
Chain  Domain    Length, 1.0625 GHz  Length, 1.2 GHz    scan_out against scan_in (1.0625, 1.2 GHz)
=====  ========  ==================  =================  ===========================================
0      clk_div2  983                 983                inverted, inverted
1      clk_div2  984                 984                true, true
2      clk_div4  1,238               1,238              true, true
3      clk_div4  1,239               1,239              inverted, inverted
4      clk_div4  1,239               1,239              inverted, inverted
5      clk_root  1,553               1,553              inverted, inverted
6      clk_root  1,553               1,554              inverted, true
7      clk_obs   291                 291                inverted, inverted
=====  ========  ==================  =================  ===========================================

The alignment filter adds registers on clk_div2 and clk_root, and the chains are balanced again: clk_div2 now has two
chains (0 and 1) and clk_root two (5 and 6), where release 1.1 had one and three, and every chain holds a new order
against release 1.1 at either grade. The 1.2 GHz grade's one new register,
engine_active_q, is at chain 5, position 148.

Figures of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-figures GRADE_FIGURES_RELEASED=build/signoff/release_1_4`` (with the chain file and bad database of
release 1.4's flow, ``GRADE_FIGURES_RELEASED_CHAINS`` and ``GRADE_FIGURES_BAD_ODB``) gives the tables of section 1.2 GHz
grade on release 1.4's databases, with release 1.4 at 1.0625 GHz as the released grade. The budgets are those of that
section. Every port meets the grade's budgets; pt_in, at +5.3 ps, does not meet the 1.0625 GHz budget (-52.0 ps), so a
SoC that gives the grade's block the budgets of the 1.0625 GHz grade must keep pt_in_data's input delay within the
grade's.

===========================  ==============  ========================  ======  ======  ===========
Ports (align2)               Setup, SS (ps)  At 1.0625 GHz budget, SS  TT      FF      Hold, worst
===========================  ==============  ========================  ======  ======  ===========
tx_in_data, tx_in_valid      +166.0          +120.2                    +210.6  +255.6  +13.5
pt_in_data, pt_in_valid      +5.3            -52.0                     +62.0   +119.2  +18.7
dac_out_data, dac_out_valid  +135.7          +81.9                     +169.9  +217.4  +55.3
pt_out_data, pt_out_valid    +147.8          +90.6                     +152.9  +189.8  +53.6
obs_in_data, obs_in_valid    +509.7          +423.9                    +564.9  +639.4  +23.6
AXI4-Lite inputs             +237.4          +140.1                    +327.2  +427.9  +48.8
AXI4-Lite outputs and irq    +663.8          +566.5                    +628.8  +662.9  +23.4
===========================  ==============  ========================  ======  ======  ===========

The observation FIFO's synchronizers, in the form and with the assumed tau and aperture of section Observation FIFO
synchronizers; the 1.0625 GHz rows are release 1.4's database at that grade, the 1.2 GHz rows the grade's.

========== =================================== ======== =========== ========== ======== ============ ============ ==========
Grade      Crossing                            T_c (ps) t_launch    t_setup    t_r (ps) tau 10 ps    tau 20 ps    tau 50 ps
                                                        (ps)        (ps)
========== =================================== ======== =========== ========== ======== ============ ============ ==========
1.0625 GHz write pointer (clk_obs to clk_div2) 1882.4   97.5        11.8       1773.1   5.6e62 years 1.8e24 years 14.1 years
1.0625 GHz read pointer (clk_div2 to clk_obs)  1882.4   116.9       10.9       1754.6   8.9e61 years 7.1e23 years 9.75 years
1.0625 GHz both pointers                                                                7.7e61 years 5.1e23 years 5.77 years
1.2 GHz    write pointer (clk_obs to clk_div2) 1666.7   91.5        10.9       1564.3   3.8e53 years 4.1e19 years 62.1 days
1.2 GHz    read pointer (clk_div2 to clk_obs)  1666.7   95.8        11.4       1559.5   2.3e53 years 3.2e19 years 56.4 days
1.2 GHz    both pointers                                                                1.4e53 years 1.8e19 years 29.6 days
========== =================================== ======== =========== ========== ======== ============ ============ ==========

The flush handshake's two toggles (flush request and answer) cross through two flops as well; they change once per
capture command, far less often than the pointers, and are left out of the table. Sign-off's power of the grade at TT
on the workload run is 60.0 mW at clk_root 833.333 ps, 85.7 mA at 0.7 V for one copy (estimate, typical macro views);
release 1.4 at 1.0625 GHz reads 52.2 mW (run align1). Like every power figure here, they are estimates.
