Sardoal-DPD 1.2 GHz grade: plan
===============================

The 1.2 GHz grade, ``sardoal_dpd_1200``, is release 1.1's function implemented again for clk_root at 833.333 ps. Its
clocks, budgets and drop-in rule are in the specification (section Speed grade 1.2 GHz). This document says where the
present structure is short at that period, how each shortfall is to be fixed, how the grade's sources and build are
kept apart from releases 1.0 to 1.2, and what the design review of the plan found.

Where the structure is short
----------------------------

Two readings were taken (runs/grade_study1.rst). The first times release 1.1's routed database, with sign-off's
extraction, under the grade's constraints. That netlist was sized and routed for 941 ps. The second is a trial synthesis
and placement of release 1.1's RTL with the grade's constraints and the flow as it stands, timed at SS with ideal clocks
and parasitics estimated from placement.

Only two classes fail, both at SS and both in the engine. TT and FF, hold at every corner, and the modes ``shift`` and
``capture`` pass with the margins of release 1.1.

=============================================== ================ =================== ============================================
Class (func, setup at SS)                       Routed, 833 ps   Trial placement     Worst path
=============================================== ================ =================== ============================================
clk_div4 to clk_div4                            -97.1 ps, 14     +16.0 ps            rotator, CORDIC B stage 2
                                                endpoints
enable of u_gate_div4_engine                    -68.3 ps         +112.9 ps (ideal)   u_regs/fit_rows to the gate's enable
clk_root to clk_div2                            +21.3 ps         +74.1 ps            u_clocks/div2_rst_n to u_obs_fifo/rd_gray
clk_root to clk_root                            +32.9 ps         +104.0 ps           actuator tap gain to the tap product rows
clk_div2 to clk_div4                            +69.9 ps         +227.5 ps           u_regs/forget_k to the rotator's output
enable of the pass-through gate u_gate_west     +97.4 ps         +206.5 ps           pt_in_valid port to the gate's enable
enable of u_gate_div2_capture                   +106.3 ps        +311.8 ps           u_regs/capture_reset_bit to the enable
=============================================== ================ =================== ============================================

Every other class keeps more than 89 ps at SS on the routed database, the port classes included. Hold is the same as in
release 1.1, because the hold of a path does not depend on the period: +32.1, +21.9 and +7.5 ps at SS, TT and FF in
``func``.

Fixes
-----

Engine rotator
~~~~~~~~~~~~~~

All 14 failing endpoints lie in the second stage of the real CORDIC B (``u_engine/u_rotator``), from
``b_tag_q[1][4]`` to ``b_x_q[2][31:17]``. The tag selects the direction set, and four 32-bit micro-rotations
(shifts 8 to 11) follow in series, each waiting on the sign of the one before. The path is 57 cells deep, with about
3,000 ps of cell delay and 296 ps of wire (9%). It holds 4 RVT and 53 LVT cells and no SLVT, and the clock tree costs
about 10 ps. This is logic depth, not wire or skew.

The fix is in the flow. In the ASAP7 SS libraries an SLVT cell is about 15% faster than its LVT twin (NAND2x1, 23.7
against 27.9 ps). At 941 ps the rotator lost about 81 ps between placement and routing (+402.4 ps placed, about +321 ps
routed), so it needs about +141 ps at placement to keep +60 ps after routing. That takes roughly a third of the cells on
these paths in SLVT. Today nothing in the flow can do this before the clock tree. Synthesis is not timing-driven (the
ABC script ignores its period, and the trial's netlist is the same bit for bit at 833 and 941 ps), the setup repair at
floorplan runs on wire-load models and finds nothing, and placement runs only electrical repair. ORFS's own
post-placement repair (step 3_6) repairs only negative slack, and the tree step does not read its database. The grade's
flow therefore adds a stage of its own between placement and the tree, which:

* runs setup repair with sizing and VT swap and a setup margin of 140 ps, on placement parasitics;
* runs the VT recovery hook again, which returns SLVT cells with slack to spare to LVT;
* writes its result back as the placed database, which the tree step reads.

Setup repair after the tree then runs as in release 1.0's flow, and the SLVT share is checked after the tree by
``layout-check`` against the specification's 28%. The stage was tried on the trial's placement (runs/grade_study1.rst,
``make grade-trial-repair``). It swapped 30 cells to SLVT and upsized one, which lifted clk_div4 from +16.0 to
+132.1 ps at placement with the SLVT share at 13.03%. The expected figure after routing is therefore about +51 ps on the
rotator at SS, with the SLVT share under 20%.

If the flow fix falls short, the RTL fix is to spread B's 16 micro-rotations over five stages (4, 3, 3, 3, 3) instead of
four. The rotator's stage count is one parameter for A and B today (``STAGES = ITERATIONS / PER_STAGE``), so B needs a
stage map of its own. The stage registers ``b_x_q``, ``b_y_q``, ``b_tag_q`` and ``b_valid_q`` gain a fifth entry, the
engine's pipeline offsets after B (compensation at t + 9 and t + 10, the write at t + 11) move by one, and the rotator
latency D grows from 12 to 13 clk_div4 cycles. The row rate is set by B, which takes two cycles for every element with
two parts, but it also depends on how far rows overlap (a queue of 18 entries gives 228 cycles a row, 16 give 240), so a
row may take several cycles more than 224. The engine's unit testbench measures it, and the fix is taken only if the
rate stays within the limit of 240. The forward latency (13 of 14 cycles) does not change, because the engine is not on
the forward path.

Engine clock-gate enable
~~~~~~~~~~~~~~~~~~~~~~~~

The enable of ``u_clocks/u_gate_div4_engine`` is ``div4_tick & (engine_active | engine_reset)``, and ``engine_active``
is ``busy || refill || fit_due || (engine_enable && row_valid)`` in dpd_engine, with ``fit_due`` a 10-bit comparison of
``fit_count`` (clk_div4) with ``u_regs/fit_rows`` (clk_div2). The worst path starts at ``u_regs/fit_rows[1]``, runs
through 11 cells (559 ps of cells, 51 ps of wire) and ends at the latch of the clock gate, which sits in the root box.
The launch is at a clk_div2 leaf, 300 ps into its tree, and the capture is at the gate's clock pin, about 108 ps from
the clk_root port, so the path loses about 190 ps of the period to the divided tree's insertion before the gate's 93 ps
of setup. At 941 ps this was the worst path of release 1.0 (+35.7 ps). At placement it had +211.5 ps and lost about
176 ps to the tree, and the trial's +112.9 ps therefore comes to about -63 ps once the tree is built. The repair stage
above lifts it to +164.4 ps at placement, which still comes to about -12 ps after the tree, so the path needs a change
of structure.

The fix is in the RTL. A new clk_root register in dpd_clocks, ``engine_active_q``, loads ``engine_active`` on the
clk_root edge at which ``phase`` goes from 2 to 3 and is cleared by ``root_reset``. The gate's enable becomes
``div4_tick & (engine_active_q | engine_reset)``. The register is an ordinary leaf of the clk_root tree, so the long
path from ``fit_rows`` ends at a clock pin about as late as the one that launched it. The inputs of ``engine_active``
all come from clk_div2 and clk_div4 registers, and neither clock has an edge between the edge at which the register
loads and the low phase in which the gate's latch samples, so the gate opens and closes on exactly the same clk_div4
edges as before. ``engine_reset`` stays as it is, because it follows ``divided_rst_n``, a clk_root register that
changes at the very edge at which the new register loads (design review, GR-1). An immediate assertion in the grade's
dpd_clocks compares ``engine_active_q`` with ``engine_active`` at every ``div4_tick``, so every bench run checks the
claim, and a version that also registers ``engine_reset`` is its failing input. The change costs no cycle of the
forward latency and none of the row budget (224 of 240 clk_div4 cycles), and adds no timing exception.

The expected figures are about +150 ps from ``fit_rows`` into the new register (a one-period clk_div2 to clk_root path
of 610 ps), and about +400 ps from the register, and from ``divided_rst_n`` through three gates, to the gate's latch.
The crossing table must state the window of the new register, which is exactly one clk_root period from the clk_div2
edge at which ``phase`` goes from 1 to 2. The other three enables at the root of the divided trees keep over +100 ps
and are left as they are. ``u_gate_div2_capture`` has the same form, and the same fix, with ``capture_reset`` kept
combinational, is held in reserve for it.

Thin classes
~~~~~~~~~~~~

These pass, and the grade's flow is expected to keep them.

* clk_root to clk_div2 (+21.3 ps) is the clk_div2 reset copy ``u_clocks/div2_rst_n`` fanning out to the FIFO's read
  side, 23% of it wire. Placement with the grade's constraints gives it +74.1 ps. No RTL change.
* clk_root to clk_root (+32.9 ps) is the tap product in the actuator. The trial's placement gives +104.0 ps, and the
  post-placement repair is expected to keep it over +50 ps after the tree. The spare cycle of the forward latency is not
  spent.
* The pass-through gate's enable comes straight from the pt_in_valid port, and its margin follows the port budget.

Clock tree
~~~~~~~~~~

The clock-tree hook (flow/hooks/pre_cts.tcl) declares its build clocks at 941.176 ps. At the grade it must take the
period from the grade's file, through SARDOAL_GRADE as the constraints do. The insertion and skew targets do not change:
350 ps on clk_root, 420 ps on the divided clocks, and 80 ps of skew within each domain and at every crossing register.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The ratio of the clocks does not change. clk_div2 and clk_div4 are still gated copies of clk_root, one pulse in two and
one in four, and clk_obs still runs at half the sample rate. The crossing rules of the specification (section
Crossings) therefore hold as they stand. The paths between clk_obs and clk_div2 are bounded by 833 ps and keep +280 ps
and more. The reset lengths are counted in cycles and stay as they are.

A FIFO synchronizer now has about 1.5 ns to resolve instead of 1.7 ns, which divides its mean time between failures by
e^(200 ps / tau). The kit has no metastability data, so the figure rests on an assumed time constant tau and aperture.
With tau at 50 ps and an aperture of 20 ps one pointer crossing fails about every 17 days, while at 20 ps the figure is
beyond any lifetime. The grade's integration notes give the figure of both grades for a stated tau and aperture, and
say that clk_obs must not be locked to clk_root, since a fixed phase inside the aperture makes it far worse. A third
flop spends the FIFO's one-word margin, and it is taken only if the SoC finds the figure too low.

Pins and drop-in
~~~~~~~~~~~~~~~~

The flow places pins from the placement and the bands, and the bands move with the synthesized area. The trial's pins
differ from release 1.0's on 416 of 768 pins (clk_root moves from x 77.676 to 77.772 um). The grade's floorplan
therefore places and fixes every pin from a pin table of release 1.1, which a committed script writes from release
1.1's routed database and which is committed beside it. Sign-off's own ``[frozen]`` check holds the grade to release
1.1's final database for ports, pins, pin order and outline, so the grade's chain rebuilds that database too.

Ports, power and the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets keep the share of each period that the grade's limits give. That takes 46 to 97 ps from the SoC's side
of each port against the 1.0625 GHz grade (tx_in 45.8, pt_in and pt_out 57.3, dac_out 53.8, obs_in 85.8 and the AXI4-Lite
port 97.3 ps), and the SoC's control bridge must close at 600 MHz on axi_aclk. On the routed study database the block
also meets the 1.0625 GHz budgets in picoseconds, with an estimated +32.6 ps at pt_in the thinnest. The grade's
integration notes list every change that the SoC sees: the clock frequencies, the port budgets of both grades, the
timing views, the scan chains' lengths and order, and the netlist, SPEF, GDS and abstract.

The grade's limits keep the macro power of the 1.0625 GHz grade for the IR-drop analysis (2.5, 2.0 and 0.6 mW). The
macros are read every cycle of their clocks, so at 1.2 GHz they draw about 13% more (13.7 instead of 12.1 mW with three
taps, an estimate from the clock ratio), and the block about 56 instead of 49.6 mW. Sign-off's IR drop will read low by
that much of the macros' share. The item stands in signoff/pending as ``grade_1200_macro_power``, the grade's IR
figure is reported with the scaled estimate beside it, and the integration notes give the grade's supply current.

Sources
-------

Releases 1.0, 1.1 and 1.2 keep their inputs. rtl/ stays frozen, eco/swap_irq/ stays release 1.1's patch, and
flow/config.mk, the hooks and the constraints give the 1.0625 GHz grade whenever SARDOAL_GRADE is unset. The grade's
files are:

=============================== ==============================================================================
File                            Contents
=============================== ==============================================================================
grade_1200/rtl.patch            the grade's RTL changes, applied on top of release 1.1's patched RTL
grade_1200/design.json          the grade's RTL (build/grade_1200/src) and release 1.1's testbench
grade_1200/pins.tcl             release 1.1's pin rectangles, written by a committed script from its database
flow/sdc/grade_1200.tcl         periods, uncertainty, port budgets and crossing bound
flow/grade_1200.mk              the grade's flow settings, ECO and make chain
signoff/sardoal_dpd_1200.toml   the grade's sign-off configuration, on the locked limits
=============================== ==============================================================================

The testbench is release 1.1's (tests/tb with eco/swap_irq/bench.patch) and has no patch of its own. It is held fixed
for the whole closure. It sees only the ports, so the claims inside the block that the grade's RTL relies on are held by
assertions in that RTL, which every bench run checks.

Build
-----

``make grade-1200`` runs the grade as a chain of its own, from committed files into build/grade_1200, at one commit:

1. the grade's sources: release 1.1's patched copy, then grade_1200/rtl.patch;
2. the flow to GDS with SARDOAL_GRADE=1200, in a work folder and variant of its own, with the pins of release 1.1 and
   the repair stage after placement, pinned at six threads (about 95 minutes, from the trial's 6.4 minutes of synthesis,
   1.3 of floorplan and 13.8 of placement and release 1.0's later stages);
3. beside it, release 1.0's flow and hold ECO and release 1.1's ECO at eight threads, which give the start of
   sign-off's ``[frozen]`` check (about 110 minutes);
4. sign-off's extraction and timing of the grade's flow result (about 5 minutes);
5. the ECO of the last violations, as a scripted stage on the routed database (about 30 minutes);
6. the full sign-off of signoff/sardoal_dpd_1200.toml, with ``[frozen]`` against release 1.1 (about 30 minutes);
7. beside each other, the own checks with their bad inputs (clock, layout, scan shift, reset X) and the hand-off
   (views whose file and library names carry the grade, their check, the port models and their check as in release
   1.2, the crossing table and the capture analysis), about 30 minutes.

That is about 3.2 hours, under five. The cell and macro name stays ``sardoal_dpd`` in every view, because the SoC
instantiates the block by that name. Each stage of the grade checks the clk_root period that its constraints read,
since the constraints fall back to the 1.0625 GHz grade when SARDOAL_GRADE is unset. Every stage that reads sign-off's
extraction opens sign-off's export of the same database (layout/final.odb), never the flow's file, and calls the
annotation check before it times anything. The hold ECO of release 1.0 and the ECO of release 1.1 read the extraction
onto the flow's database and saw 64 nets of the passthrough clock trees without wires. The grade's ECO must stop on
such a net, and its bad input is the flow's database.

Design review
-------------

The plan was held to one design review (doc/design_review.rst, section Review of the 1.2 GHz grade's plan). It found
eleven faults, five of them serious: the first form of the clock-gate register (GR-1), pins that the flow would move
(GR-2), a post-placement repair that would have done nothing (GR-3), the port budgets that the SoC loses (GR-4) and the
macro power of the IR-drop analysis (GR-5). The sections above carry the fixes.

As built
--------

The plan was built as written, with three changes that the first run (runs/grade1.rst) called for.

* The pin table holds each pin's layer and rectangle in database units. Its first form gave centres for place_pin,
  which made 382 pins 1 nm taller than release 1.1's, and sign-off's ``[frozen]`` check caught it. The ECO sets the
  pins again from the table after routing, which is a no-op on a flow run that read the exact table.
* The clock-tree hook reads the grade's file at global level, since hooks are sourced inside a procedure.
* The ECO repairs slew at SS ahead of hold. The flow's estimates met the library's 320 ps, and sign-off's extraction
  read up to 337 ps on the net from scan_mode to the clock gates' SE pins and on one net of the engine's queue.

Synthesis keeps the area-driven script. The trial's netlist was the same bit for bit at 833 and 941 ps, and with the
repair stage after placement the rotator has +76 ps at SS after routing (it had -97.1 ps on release 1.1's database),
so a timing-driven synthesis is not needed for the grade.

The second run (runs/grade2.rst, the one-commit chain) added three more, each from a figure of grade1:

* Every macro clock pin gets a buffer of its own (``GRADE_MACRO_REACH = 0`` in flow/grade_1200.mk, read by the tree
  hook). With the releases' reach of 20 um, two actuator leaves drove a fakeregfile_64x64 clock pin on top of 16 to 20
  flops, and clock-pin slew at TT read 72.5 ps against 60. grade2 reads 37.0 ps.
* clk_div4's two trees are balanced again among themselves, to within 10 ps of the engine tree's mean
  (``GRADE_BALANCE_WITHIN``). The first pass over all trees leaves a tree up to 25 ps behind the latest, and on
  sign-off's extraction the free tree ended 62 ps before the engine tree: clk_div4 skew read 81.6 ps at SS. grade2
  reads 64.8 ps.
* The ECO's setup session splits the scan_mode port buffer's net: the port buffer becomes BUFx12f and its loads more
  than 30 um north of it (the four divider gates' SE pins, which the tree step puts in the middle of their trees, the
  root mux's select input and the first repeater, six in all) get a BUFx6f of their own at their centroid. The net is held by case analysis in every mode, so
  repair_design leaves it alone; sign-off read 342.9 ps at SS there in grade1, and grade2's worst slew at SS is
  281.9 ps, on another net.

The engine gate's register closed its path as expected: the enable of ``u_gate_div4_engine`` now starts at
``engine_reset_bit`` with about +101 ps after the tree, and the long path from ``fit_rows`` ends at
``engine_active_q``, +140.6 ps at SS. The fallback of a fifth CORDIC stage was not taken.
