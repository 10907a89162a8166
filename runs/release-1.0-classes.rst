release-1.0-classes: where release 1.0 spends its power and its cells
=====================================================================

This record reads the layouts and sign-off runs of release 1.0 (commit 7f42aa8, run release-1.0) and changes
nothing. Power is sign-off's figure at TT on the workload, split by ``scripts/power_classes.py`` from sign-off's
``power/instances.tsv`` and its activity file. Cells are counted by ``scripts/cell_classes.py``, whose
``--hold-paths`` table follows each chain of hold buffers to the loads it ends at.

Power by class
--------------

Each SRAM's clock pin draws 1.345 pJ a transition in the macro's timing view, which has no idle clock state. In
release 1.0 the pin sees every core clock edge, 2.1255e9 transitions a second, so each SRAM draws 2.86 mW at its
clock pin whether it is enabled or not, while ``ce_in`` is high in only 6% to 8% of the workload's cycles. The
limits add 3 mW to each SRAM on top of the view.

==================================  ===========  ===========  ===============  ==========
class (mW at TT, workload)          pgv_port     ecru_pgv,    4 x pgv_port     block
                                                 own cells
==================================  ===========  ===========  ===============  ==========
SRAM clock pins                     11.44        22.87        45.74            68.61
SRAM other pins and leakage         0.53         1.05         2.12             3.17
limits' 3 mW per SRAM               12.00        24.00        48.00            72.00
clock tree                          1.20         1.33         4.81             6.13
registers                           2.52         0.50         10.07            10.56
combinational cells                 1.88         0.07         7.50             7.58
port buffers                        0.11         0.26         0.45             0.71
setup and slew repair buffers       0.06         0.09         0.23             0.32
hold buffers                        0.22         0.46         0.86             1.32
total                               29.94        50.62        119.78           170.39
==================================  ===========  ===========  ===============  ==========

The 24 SRAMs carry 143.8 of the block's 170.4 mW, of which 68.6 mW is their clock pins and 72.0 mW the limits'
addition. Every class adds up to sign-off's ``power_mw`` at both levels.

Cells by class
--------------

From ``make cell-classes`` on the final netlists (as in pgv_port-route-5 and ecru_pgv-route-3):

===============================  ================  ================
class                            pgv_port          ecru_pgv
===============================  ================  ================
synthesized                      24,530            15,460
clock tree                       416               738
port buffers                     693               2,369
setup and slew repair            1,437             3,297
hold repair, functional paths    2,574             4,717
hold repair, shift-only paths    193               351
all placed cells                 29,353            26,932
===============================  ================  ================

Hold buffers by the loads their chains end at (``--hold-paths``); a chain that passes a port buffer is followed
through it:

===================================  ==========  ==========
chains end at                        pgv_port    ecru_pgv
===================================  ==========  ==========
output ports                         0           2,475
partition input pins                 0           108
SRAM input pins                      272         121
register data pins                   1,527       772
register scan inputs (shift only)    193         351
other (logic ahead of an endpoint)   775         1,241
all hold buffers                     2,767       5,068
===================================  ==========  ==========

Of the partition's 2,767 hold buffers, 1,623 sit in 333 chains of four or more; at the top 2,825 sit in 619 such
chains.

Causes found
------------

The top's output ports. The router's hold repair pads ends that meet the hold margin narrowly unless it is told
to mend only the ends that miss. Replaying the top's global-route stage of release 1.0 showed no output port
under the 5 ps margin before the repair (the worst 7 outputs at 10 to 20 ps, most at 20 to 50 ps), 11 failing
endpoints in all, and 3,539 hold buffers inserted, which lifted most outputs to 60 to 80 ps. With the repair
limited to the failing ends, the same stage inserted 16. The partition's port registers are clocked close to the
top's mean at FF (the router's arrivals: 348 to 359 ps against 356 ps), so clocking them later would have
moved no hold that needed mending.

The partition's inputs. The tree stage of the partition found 693 endpoints under the margin before its repair,
most of them RX and engine inputs at up to -87 ps against the -25 ps that the flow assumed for their data. These
paths need their delay. With only small buffers the repair strings three to eight on each (2,305 cells at that
stage); the kit's delay cells give two to three times a buffer's delay each and cut that stage to 910 cells and
its area from 193 to 79 um2.

The room that the top leaves at the partitions' inputs, measured on release 1.0's top (the earliest data arrival
at each pin at the corner, less the latest clock arrival at the partition's clock pin and its own tree to the
mean register): -30.1 ps for RX, -30.2 ps for the engine inputs and -3.0 ps for the slice inputs at FF, +38.0 ps
at SS for the slice inputs. The blanket -25 ps was close for the RX and engine inputs; the slice inputs had
been repaired against 0 ps.
