clean2: release 1.0 and the swap_irq ECO of release 1.1 from one make signoff
=============================================================================

The run is one ``make signoff SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` from a clean checkout of ``69f830e`` into an
empty build/, from 21:31 to 00:58 (207 minutes), with nothing changed in the checkout during the run.

========================================  =====================================================================
Stage (start)                             Result
========================================  =====================================================================
flow and synthesis of release 1.1 (21:31)  GDS of release 1.0; the routed netlist equals clean1's byte for byte
timing of the flow's result (22:44)        hold -21.8 ps before the hold ECO, as in clean1
hold ECO (22:47)                           as released
sign-off of release 1.0 (23:22)            ``SIGNOFF PASS sardoal_dpd: 28 passed; not applicable: frozen, antenna,
                                           rebuilt, levels, faults, record``; runs/signoff.csv rows unchanged
own checks and hand-off of 1.0, beside     own checks 8 of 8, hand-off 6 of 6; ECO stage exit 0
the ECO (23:50)
sign-off of release 1.1 (00:10)            ``SIGNOFF PASS sardoal_dpd_swap_irq: 29 passed; not applicable: antenna,
                                           rebuilt, levels, faults, record``
own checks and hand-off of 1.1 (about      own checks 8 of 8, hand-off 6 of 6
00:35)
========================================  =====================================================================

The ECO stage printed the same lines as in swap1 (runs/swap1.rst): 33 cells of the patch placed within 2.4 um of their
aims in the register file's fence, 2 hold buffers in mode func and none in mode shift, 66 nets routed again, 0 start
cells moved.

==================================  ========================  ========================
Figure (sign-off)                   Release 1.0 (clean2)      Release 1.1 (clean2)
==================================  ========================  ========================
setup func SS / TT / FF (ps)        +35.7 / +233.1 / +281.3   +36.3 / +233.1 / +281.3
hold func SS / TT / FF (ps)         +31.3 / +11.2 / +0.6      +32.1 / +21.9 / +7.5
setup shift SS (ps)                 +5,164                    +5,164
hold shift SS / TT / FF (ps)        +36.9 / +18.2 / +6.4      +35.0 / +21.9 / +10.1
placed / synthesized cells          108,444 / 108,190         108,479 / 108,288
cell area (um2)                     13,639.1                  13,642.8
power at TT (mW, estimate)          49.572                    49.575
wire length (um)                    513,237                   513,556
IR drop VDD (estimate)              2.24%                     2.24%
coverage lines / branches           97.8% / 97.0%             97.9% / 97.0%
mutants overall / control           96.7% / 100%              96.7% / 100%
cells added / removed / resized     n/a                       35 / 0 / 0 / 0
/ moved ([frozen])
nets rerouted ([frozen])            n/a                       119
==================================  ========================  ========================

The run renewed runs/signoff.csv with --record: release 1.0's rows did not change, and release 1.1's rows are new.
The release 1.1 views document (doc/release_1_1/views.rst) was written by the run with the wording of ``69f830e``,
which still says that the views come from the block after the hold ECO; the wording fix of ``dfe1662`` was not applied
to it. Not run: ``signoff run --release`` on either configuration after this run, and CI on the release 1.1 commit.
