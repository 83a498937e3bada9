eco1: hold ECO on the routed design and the full sign-off run
=============================================================

The ECO starts from ``6_final.odb`` of full1 (RTL ``2fb9dda``) and is the scripted stage ``make eco``
(flow/eco/hold_eco.tcl, flow variant ``eco``, four threads). Before it, three inputs changed: mode ``shift`` holds rst_n
and obs_rst_n released by case analysis, since the shift protocol never toggles them; the sign-off configuration gained
the crossing entries and the two allow entries; and the bench no longer takes the fall from the start value of a
two-state gate simulation for an axi_aclk pulse.

The ECO times mode ``shift`` at FF with sign-off's own extraction and libraries. With the flow's extraction and the
kit's sequential libraries, the same session read a worst hold slack of +3.65 ps where sign-off reads -13.2 ps, so
the ECO takes both from the sign-off run of full1.

.. code-block:: text

   worst slack min -13.19
   Hold misses before the ECO: 44
   [INFO RSZ-0046] Found 632 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 707 hold buffers.
   ECO: 2100 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Hold misses after the ECO, before extraction: 0

The stage took about 25 minutes, most of it in the router's pin access and four iterations. The final report and GDS of
the variant followed (``do-6_report do-gds``).

Sign-off
--------

``signoff run signoff/sardoal_dpd.toml -j 12 --record`` on the ECO's database and GDS, with ``sardoal_dpd:rtl`` alone
on the pending list. Verdict ``SIGNOFF OPEN``: 27 checks passed, rtl is open, and frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults and record (first recording) are not applicable.

==================================  =========  =========  =========
Slack (ps)                          SS         TT         FF
==================================  =========  =========  =========
setup, func                         +38.5      +199.0     +256.1
hold, func                          +34.3      +17.6      +9.6
setup, shift                        +5192      +5353      +5432
hold, shift                         +34.2      +21.0      +13.4
==================================  =========  =========  =========

The worst setup path at SS runs from the engine's fit counter to the enable of the clk_div4 engine gate, which sits in
the root box 100 um away. Every other figure of the run: 108,320 placed cells, 13,571 um2 of cells, 505 mm of wire,
router violations 0, DRC clean against the deck's 258 rules beyond the stock markers, LVS clean, IR drop 2.25% on VDD
and 2.21% on VSS (15.7 mV at u_table_1's macro), power 49.4 mW at TT on the workload run with 27.2 mW in the macros,
clock skew 73 ps and port skew 33 ps by sign-off's measure, gate simulation of both netlists passing on all twelve
bench runs. Power, IR drop and every path through a macro are estimates, since the macros' Liberty views are typical
only.

The rtl check stays open: 809 of 8,269 registers and 13 macro inputs differ from the RTL, with 640 points undecided.
49 registers of the RTL and 73 of the netlist have no partner (synthesis merged table_wen, u_obs_fifo.rd_select and
others, and split u_capture.element), and the differing points lie behind them, in the solver's multiplier and the
capture elements. equiv proves all 8,348 registers and 333 outputs of the final netlist equal to the synthesized
netlist, and the gate simulations pass. Settling the check needs a synthesis that keeps register names, which is a new
synthesis after the freeze.

Own checks on the ECO's database
--------------------------------

=====================================  ==============================  ==============================
Check                                  SS                              FF
=====================================  ==============================  ==============================
insertion clk_root, clk_div2, clk_div4 321.8, 350.7, 338.2 ps          187.0, 233.1, 213.9 ps
(at most 350, 420, 420)
skew clk_root, clk_div2, clk_div4,     33.4, 69.3, 61.5, 4.6 ps        22.0, 62.7, 53.7, 3.5 ps
clk_obs (at most 80)
crossing clk_root and clk_div2,        49.9 ps (312 pairs),            59.0, 38.4 ps
clk_div4 (at most 80)                  37.8 ps (644 pairs)
=====================================  ==============================  ==============================

Insertion and skew are late latencies from the flow's extraction, one corner a session. Hold buffers 341.8 um2 of
13,571 um2 (2.52%, 4,689 buffers), SLVT 2,620 of 108,320 cells (2.42%). Core utilization 51.1% of the free row area;
bands 50.0%, 53.6%, 52.1% and 45.5% from south to north. The scan shift simulation on the ECO's netlist passes on all
eight chains, and each own check failed on its bad input (``clock-check-bad``, ``layout-check-bad``, ``scan-sim-bad``,
``xprop-sim-bad``).
