capture1: scan capture timed on the routed block
================================================

Mode ``capture`` (scan_mode = 1, scan_en = 0, clk_scan at 100 MHz, both resets held released) had no constraints before
release 1.2. We wrote flow/sdc/capture.sdc with the limits of shift and timed the routed block in it before changing
anything, with ``make cap-analysis`` (scripts/capture_paths.tcl). The script classes every timed endpoint by the func
tree that clocks each end of its worst path, found by walking the clock net back to its divider gate or clock
multiplexer, and reports the insertion delay of each tree under clk_scan.

First reading
-------------

The first runs of the analysis, on the flow's result (before release 1.0's hold ECO, the flow's own extraction) and
then on release 1.0's database (sign-off's extraction), showed hold misses at FF::

  INFO FF hold clk_obs to clk_div2: 5 endpoints below 20 ps, 5 below 0, worst -9.6 ps
  INFO FF hold port to clk_div2: 55 endpoints below 20 ps, 55 below 0, worst -37.7 ps
  INFO FF hold port to clk_obs: 273 endpoints below 20 ps, 273 below 0, worst -14.2 ps
  INFO FF hold port to clk_div4: 2 endpoints below 20 ps, 2 below 0, worst -18.3 ps

A trial of the hold repair in mode capture, in an openroad session that read the same database and extraction but the
SPEF before the SDC, found no endpoint below 5 ps (``ECO start capture: hold 6.4 ps (0 misses)``). The difference was
the order. The port budgets count from the register nearest the mean clock arrival, which the SDC finds when it is
read, and the analysis read the SDC before the SPEF, so it referred the inputs to another register than sign-off does.
Sign-off reads the SPEF first. With the analysis in that order, release 1.0's database met capture hold at every corner,
and a sign-off run of the capture mode on it (timing and crossings only) passed with the same worst slacks as mode
``shift``. The misses above were therefore an artefact of our script, not of the layout. The hold repair stage that had
been written for them was removed before it was run on a release database.

Release 1.1's database
----------------------

The analysis of release 1.1's routed database, with its sign-off's extraction (run clean3), gives the following worst
hold slack by class. The counts are endpoints, each in the class of its worst path. Nothing misses at any corner, and
setup has more than 5,100 ps everywhere.

=====================  ==========  ============  ============  =========================  =============
Launch to capture      Endpoints   SS (ps)       TT (ps)       FF (ps)                    Crossing in
                       (FF)                                    (endpoints below 20 ps)    ``func``
=====================  ==========  ============  ============  =========================  =============
clk_obs to clk_div2    51          +49.0         +25.2         +11.9 (4)                  yes
clk_div2 to clk_obs    4           +45.4         +29.4         +21.4                      yes
clk_div4 to clk_root   1           +107.9        +72.2         +51.5                      yes
clk_root to clk_div2   2           +107.0        +59.9         +35.3                      yes
clk_root to clk_div4   16          +118.1        +57.6         +32.8                      yes
clk_div2 to clk_div4   525         +53.0         +29.7         +15.4 (68)                 yes
clk_div4 to clk_div2   23          +82.7         +48.2         +28.0                      yes
clk_root to clk_root   5,777       +32.3         +22.8         +13.5 (1,402)              no
clk_div2 to clk_div2   2,471       +35.0         +21.9         +10.1 (521)                no
clk_div4 to clk_div4   7,172       +38.2         +22.2         +11.8 (2,163)              no
clk_obs to clk_obs     284         +40.0         +24.2         +14.8 (164)                no
inputs to registers    635         +35.8         +28.6         +15.1 (23)                 ports
registers to outputs   338         +85.7         +58.3         +36.8                      ports
=====================  ==========  ============  ============  =========================  =============

At TT and FF the worst hold equals sign-off's figure for the capture mode of release 1.2 (+21.9 and +10.1 ps, run
clean3). At SS the analysis reads +32.3 ps on a clk_root path, 2.7 ps below sign-off's +35.0 ps. The difference was not
traced to its cause in this run. It was traced later (runs/clean4.rst): the analysis read sign-off's extraction onto
the flow's database, whose names of the passthrough clock trees differ from the extraction's, so those trees had no
wires. The clk_root rows and the clk_root insertion below come from that reading.

Insertion delay of each func tree under clk_scan, late, from the clk_scan pin:

========  ======  ===============================  ===============================
Tree      Sinks   SS min / mean / max (ps)         FF min / mean / max (ps)
========  ======  ===============================  ===============================
clk_root  3,078   326.4 / 335.3 / 359.3            183.7 / 192.6 / 209.0
clk_div2  1,238   336.5 / 349.0 / 372.1            200.5 / 212.2 / 229.7
clk_div4  3,716   317.1 / 366.1 / 377.5            185.1 / 221.2 / 233.1
clk_obs   290     336.3 / 338.5 / 340.3            198.5 / 200.3 / 202.2
========  ======  ===============================  ===============================

Why nothing misses
------------------

clk_scan reaches both clock multiplexers from one input buffer (input821, fanout 2), and the clk_obs multiplexer drives
a small tree of 290 registers, so the clk_obs tree lands between the clk_root and the clk_div2 trees under clk_scan:
10.5 ps (SS) and 11.9 ps (FF) ahead of clk_div2 on average. The one class that this skew works against is clk_obs to
clk_div2, the FIFO's write pointer and overflow toggle into their synchronizers and the FIFO words into the read side.
Its shortest paths are a register, a wire and the synchronizer's first flop, and they keep 11.9 ps at FF. The
synchronous crossings among clk_root, clk_div2 and clk_div4 keep the relation that ``func`` times, since all three hang
below the same multiplexer, and the uncertainty and derates of capture equal those of ``func`` for hold.

Fix
---

None was needed, so release 1.2 changes no cell and no wire, and its sign-off judges release 1.1's database with the
three modes. The clock structure was not touched, so no design review entry follows.

Not covered
-----------

- scan_en is held by case analysis in both scan modes, so its distribution from the pin to every scan flop is not
  timed. The integration notes ask for one clk_scan period between a change of scan_en and the next edge.
- Only single-edge capture is timed. A launch-and-capture pattern at speed would need clk_scan at a func period and is
  not part of the test plan.
- The classes are those of each endpoint's worst path. An endpoint reached from two trees is counted once.
