Clocks and resets
=================

All clocks of the block except the observation clock are derived from clk_root inside
``dpd_clocks``. A static mux selects clk_root or clk_scan as clk_core, a 2-bit counter
(``phase``) runs on clk_core, and four integrated clock gates turn clk_core into the divided
clocks. Because the divided clocks are gated copies of clk_root rather than divided flip-flop
outputs, they share the clk_root tree and every crossing between them is synchronous. The
observation clock clk_obs passes its own mux (clk_obs_core) and is asynchronous to everything
else.

Divider and clock gates
-----------------------

The ICG latches its enable while clk_core is low and passes the next high phase, so a gate
pulses in the clk_root cycle after the edge at which its enable was high. Every enable is
qualified by ``root_reset``, a clk_root register.

.. list-table::
   :header-rows: 1

   * - Gate instance
     - Output
     - Enable
     - Rate
   * - u_gate_div2_free
     - clk_div2_free (axi_aclk)
     - phase[0] and not root_reset
     - 531.25 MHz
   * - u_gate_div2_capture
     - clk_div2_capture
     - as clk_div2_free, and capture active or in reset
     - up to 531.25 MHz
   * - u_gate_div4_free
     - clk_div4_free
     - phase = 3 and not root_reset
     - 265.625 MHz
   * - u_gate_div4_engine
     - clk_div4_engine
     - as clk_div4_free, and engine active or in reset
     - up to 265.625 MHz

Both divided clocks rise on the clk_root edge where phase goes from 3 to 0, so every clk_div4
edge is also a clk_div2 edge (a shared edge). Logic on clk_div2 tells shared edges apart with
``div4_edge``, which is simply phase[1] read by clk_div2 flops. Its value just before a
clk_div2 edge is 1 exactly when that edge is shared.

All clocks run at their nominal rate, so the high time of every divided clock is half a
clk_root period (470 ps) and axi_aclk never pulses faster than 1882 ps. The gate enables that
come from the capture and engine units (their ``active`` outputs and the CONTROL reset bits)
reach the ICG latches within one clk_root period of a divided-clock edge, so these units keep
the logic behind ``active`` shallow.

In scan mode both muxes select clk_scan, the ICG test enables (scan_mode) open every gate and
the reset synchronizers pass their inputs straight through.

Reset sequencing
----------------

rst_n enters ``u_root_reset_sync``, which asserts root_rst_n asynchronously and releases it
through two clk_core flops. root_rst_n is the synchronous reset of the clk_root flops. One more
register, root_reset, follows root_rst_n by a cycle. It holds phase at 3 and closes all four
gates. Since root_reset is itself a clk_root register and the ICG samples it on the low phase,
a gate closes or opens only between two clk_root pulses and never cuts a pulse short.

After the restart, the divided resets (div2_rst_n and div4_rst_n, one register) stay asserted
for the first eight clk_div2 edges (four clk_div4 edges), so every divided flop sees its
synchronous reset on a running clock. swap_rst_n, which resets the swap state in the actuator,
is root_rst_n and the divided reset together, so the swap state is released only after the
clk_div4 domain has cleared swap_request.

The cycle table counts clk_root edges from e1, the first edge after rst_n rises.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - e1
     - first synchronizer flop takes 1
   * - e2
     - root_rst_n rises
   * - e3
     - first clk_root edge with root_rst_n inactive, root_reset falls (phase stays 3)
   * - e4
     - first rising edge of clk_div2 and clk_div4 together (axi_aclk edge 1, phase 3 to 0),
       which clears the AXI handshake and irq registers
   * - e6
     - axi_aclk edge 2, port_rst_n rises
   * - e8 to e18
     - axi_aclk edges 3 to 8, divided resets asserted
   * - e19
     - div2_rst_n, div4_rst_n and swap_rst_n rise
   * - e20
     - axi_aclk edge 9 and clk_div4 edge 5, the first edges with the divided resets inactive,
       where a request held on the AXI port raises its ready outputs
   * - e22
     - axi_aclk edge 10, the first edge that can complete an AXI transfer

Every AXI ready and valid output and irq of ``dpd_regs`` is a clk_div2 register ANDed with
port_rst_n. These registers keep their values while axi_aclk is stopped and are cleared only at
e4, so a ready or a response left high by the traffic before the reset must not be seen there.
port_rst_n comes from ``u_port_reset_sync`` in ``dpd_regs``, another ``dpd_reset_sync`` on
clk_div2_free whose input is root_rst_n. It falls asynchronously with rst_n and rises after
axi_aclk edge 2, so the outputs are low from the fall of rst_n, through the stop and up to e20,
and each of them still leaves the block from a clk_div2 register through one AND gate. The
release of root_rst_n reaches the synchronizer two clk_root cycles before e4 and is timed as a
clk_root to clk_div2 recovery path. A master that holds AWVALID and WVALID through the reset sees
awready and wready rise at e20, its write accepted at e22, and a normal response.

An immediate assertion in ``dpd_clocks`` checks after every release that the first clk_div2 and
the first clk_div4 edge fall on the same clk_root edge.

Register resets of the engine and the capture unit are combined with the divided reset:
engine_rst_n is div4_rst_n with CONTROL.engine_reset removed, and capture_rst_n is div2_rst_n
with CONTROL.capture_reset removed. The gate of a unit in reset is kept open, so its reset acts
on a running clock.

The observation side has two synchronizers for the combined reset (obs_rst_n and rst_n).
``u_obs_reset_sync`` on clk_obs_core gives the FIFO write-side reset obs_wr_rst_n, and
``u_fifo_reset_sync`` on clk_div2_free, ANDed with div2_rst_n, gives the read-side reset
fifo_rd_rst_n. Either reset therefore clears both FIFO sides, and the read side stays empty until
both are released.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - rst_n
     - 16 clk_root cycles
     - clk_root and clk_obs running
   * - obs_rst_n
     - 8 clk_obs cycles
     - clk_obs running
   * - CONTROL.engine_reset
     - 4 clk_div4 cycles (16 clk_root cycles)
     - set and cleared by two register writes
   * - CONTROL.capture_reset
     - 4 clk_div4 cycles (16 clk_root cycles)
     - set and cleared by two register writes

rst_n covers eight clk_obs cycles at this length, so the observation synchronizer sees its
assertion on a running clock as well.

Single resets and the crossings
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset alone
     - Units reset
     - Crossings
   * - rst_n
     - every unit, both FIFO sides
     - All crossings start from their reset values. The swap toggles (swap_request in the
       engine port, swap_ack in the actuator) are both cleared before swap_rst_n releases, so
       no swap is seen after the release and dac_out equals tx_in delayed until the first
       real swap.
   * - obs_rst_n
     - FIFO write and read sides
     - Both Gray counts, the overflow toggle and the flush handshake restart from zero while the
       read side is held empty. A capture that is already popping then meets an empty FIFO and
       ends as bad, and one that is still waiting for its flush answer starts filling. The core
       clocks and all other crossings are not affected.
   * - CONTROL.engine_reset
     - dpd_engine only
     - row_ready stays low, so the capture unit holds its row. swap_request, the host
       handshake and the table write port stay in dpd_engine_port, so the active tables and
       bank do not change. The fit toggle returns to 0 and the register file follows it
       without raising fit_done. Coefficient reads get SLVERR.
   * - CONTROL.capture_reset
     - dpd_capture only
     - row_valid drops, so the engine sees no new row. The FIFO is not reset, since every
       capture begins with a flush. Window reads and capture commands get SLVERR.

Crossing timing
---------------

Every crossing among clk_root, clk_div2 and clk_div4 is a plain register-to-register path, timed
by the default relations of the generated clocks. A clk_root register read by clk_div2 or
clk_div4 flops has one clk_root period. A clk_div2 register read by clk_div4 flops has two
clk_root periods, because its value changes either on the shared edge (and is seen at the next
clk_div4 edge) or two clk_root cycles before one. In the other direction, clk_div2 logic acts
on clk_div4 handshake signals only at shared edges, so a pulse that lasts one clk_div4 cycle is
counted once. No multicycle paths are needed. The observation crossings use ``dpd_sync``
(two flops per bit, named sync_stage) for the Gray counts, the overflow toggle and the two
flush toggles.

Clock tree
----------

The tree is built by the flow's own clock scripts around the tree builder (flow/hooks/pre_cts.tcl,
post_cts.tcl and clock_common.tcl). Its structure follows the clock plan:

- Every clock gate stays in the root box beside the clk_root mux, the pass-through gates at the
  south corners. All trees therefore start from one point, and the long branches to the engine
  and the capture unit toggle only on divided edges.
- The mux drives the root buffer of the ungated clk_root tree and one buffer for the gates. The
  pass-through gates get a further buffer at the gate.
- The tree builder makes the ungated clk_root tree, the clk_obs tree and one tree below each gate.
  The gates' clock pins are off the root net while it works, since it would otherwise hang the
  gates on leaves of the clk_root tree and put the divided clocks a whole tree behind clk_root.
- The macros' clock pins are also off their nets during the build and then go onto the register
  tree of their clock: a leaf within 20 um, or else a buffer of their own beside the pin, fed from
  the tree level that brings the pin nearest the mean latency of the tree's registers.
- Delay buffers at the heads of the early trees give every clk_root, clk_div2 and clk_div4 tree
  the same mean latency at the slow corner, within 25 ps of the latest tree, so the crossings see
  about the trees' own spread.

The tree step loads the slow corner alone, because with both corners in one session the latency
of a generated clock mixes them and the divided clocks read 60 to 80 ps early. Wires of the tree
are estimated with the resistance and capacitance of M4 and M5, on which the router places them
(M4 to M7 for clock nets). The tree uses SLVT buffers to stay inside the insertion budgets.
Insertion delay and skew are measured by scripts/clock_report.tcl, one corner per session, at
each register and macro clock pin, and the crossing pairs come from the timing graph.
