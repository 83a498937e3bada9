Sardoal-DPD integration notes
=============================

Sardoal-DPD is delivered as one hard macro, ``sardoal_dpd``, in the ASAP7 kit. The SoC places two copies, one for each
transmit chain, and each copy needs its own clocks, resets, AXI4-Lite port and supply connection as described below.
The ports and registers are specified in doc/interface.rst and the budgets in doc/specification.rst.

Hand-off views
--------------

=================== ==================================================================================================
View                Contents
=================== ==================================================================================================
GDS                 routed layout of the block; the kit's SRAM macros have no layout and stay empty cells in it
LEF abstract        outline, pins on their sides and layers, obstructions of the routing layers
Liberty             port timing model at SS and at FF, each written in a session with that corner alone
Netlist             gate-level Verilog after routing and the hold ECO, with the scan chains stitched
SPEF                parasitics of the routed block (the kit has one set of extraction rules for every corner)
SDC                 one file for mode ``func`` and one for mode ``shift``; both source the sign-off command's
                    clock-arrival helpers for the port budgets
=================== ==================================================================================================

The macro Liberty views of the kit are typical only. Any timing figure that passes through a macro carries a 10%
derate and is an estimate until characterized views exist. ``make views`` writes the views into build/views from the
database after the hold ECO. The timing models leave the input driver out, since the integrator's own driver comes on
top.

Placement and pins
------------------

The block is 1.4 times as tall as it is wide, with the outline fixed at RTL freeze. Pins are placed by data flow:

======= ===========================================================================================================
Side    Pins
======= ===========================================================================================================
West    tx_in_data, tx_in_valid, pt_in_data, pt_in_valid (pass-through pins in the south part of the edge)
East    dac_out_data, dac_out_valid, pt_out_data, pt_out_valid (pass-through pins in the south part of the edge)
North   clk_obs, obs_rst_n, obs_in_data, obs_in_valid
South   clk_root, clk_scan, rst_n, scan_mode, scan_en, scan_in, scan_out, axi_aclk, the AXI4-Lite port and irq
======= ===========================================================================================================

The block should be placed with its west edge toward the transmit data source, its east edge toward the DAC and the
LDPC decoder, its north edge toward the observation receiver and its south edge toward the PLL and the control bridge.
The block uses M1 to M7 for its signals and M8 and M9 for its supply straps. SoC routing over the block must stay clear of them.

Clocks
------

========== ==================================== =================================================================
Clock      Source                               Requirement
========== ==================================== =================================================================
clk_root   transmit PLL, south edge             1.0625 GHz (941.176 ps)
clk_obs    observation receiver, north edge     531.25 MHz nominal, asynchronous; must run whenever obs_rst_n
                                                or rst_n is low
clk_scan   test controller, south edge          100 MHz, scan shift only
axi_aclk   output of the block, south edge      clk_div2 forwarded, 531.25 MHz
========== ==================================== =================================================================

axi_aclk is produced inside the block from clk_root and is the clock of the whole AXI4-Lite port and of irq. The control
bridge must use it as the clock of its side of the interface, and its timing is referred to the axi_aclk pin (850 ps in
and out). axi_aclk stops while rst_n is low. The bridge must not depend on it during reset, and the first transfer can
be accepted at the 10th axi_aclk rising edge after rst_n rises.

Port budgets
------------

============================== ========================================================================
Ports                          Budget
============================== ========================================================================
tx_in_data, tx_in_valid        input delay 400 ps to clk_root
pt_in_data, pt_in_valid        input delay 500 ps to clk_root
dac_out_data, dac_out_valid    output delay 470 ps to clk_root
pt_out_data, pt_out_valid      output delay 500 ps to clk_root
obs_in_data, obs_in_valid      input delay 750 ps to clk_obs
AXI4-Lite inputs, outputs      850 ps from the axi_aclk pin, in and out
scan_in, scan_out              40% of the clk_scan period, in both modes
============================== ========================================================================

Minimum delays are 0 ps. The block was timed with each input driven by BUFx4_ASAP7_75t_R and each output loading 5 fF.
The SoC side of each port must be no weaker and no heavier. Budgets are counted from the mean clock arrival at the
block's port registers.

Power
-----

VDD and VSS are brought out as straps on M8 and M9, which the SoC grid must connect along their length. The block meets
a static drop of 3% of the supply on each rail measured from these pins, with its workload power and 12.1 mW of macro
power (three taps). Drops add across levels. The SoC grid's drop to the pins comes on top of this figure, and the
SoC budget must allow for it with both copies drawing current at once. The block has one supply domain and no power
switching.

Resets
------

rst_n and obs_rst_n are asynchronous, active low, and synchronized inside the block.

========== ============================================================ ================================================
Reset      Minimum low time                                             Notes
========== ============================================================ ================================================
rst_n      16 clk_root cycles, with clk_root and clk_obs running        resets the whole block, FIFO both sides included
obs_rst_n  8 clk_obs cycles, with clk_obs running                       resets the observation FIFO only
========== ============================================================ ================================================

After rst_n, dac_out carries tx_in unchanged (delayed by 13 cycles) until firmware or the coefficient engine has swapped
in a table. The engine and the capture unit can also be reset alone through the CONTROL register.

Scan
----

scan_mode, scan_en, scan_in[7:0] and scan_out[7:0] are on the south edge and are timed on clk_scan. With scan_mode = 1 the
block's clock multiplexers select clk_scan for all registers and the dividers are bypassed. The eight chains are stitched
by location within each clock domain, so no chain needs a lockup latch, and the clk_obs registers have a chain of their
own. The reset synchronizers and the FIFO pointer synchronizers are not scanned, and no chain ends on a synchronizer's
first stage. In functional mode scan_mode and scan_en must be held at 0.

Two copies
----------

Each copy needs its own clk_obs from its own observation receiver and its own AXI4-Lite port. clk_root may be shared by
both copies. The two copies have no signal between them. The ID register reads the same value in both, and firmware tells
them apart by their address in the SoC map.
