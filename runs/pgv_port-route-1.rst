pgv_port-route-1: first routed partition and its first whole sign-off run
==========================================================================

The partition RTL at commit 447a47a was synthesized, placed, given its clock tree, routed on M2 to M6, filled and
streamed to GDS with ``make gds-pgv_port``, then signed off with ``signoff run signoff/pgv_port.toml -j 8``. Every
layout and timing check passes. The run fails only on the bench, coverage, mutant and netlist simulation checks,
whose causes lie in the testbench and the top's AHB slave, not in the layout.

Clock tree
----------

The tree is built at the slow corner with clock wires estimated on M5 and a skew limit of 30 ps. The four SRAM
clock pins are taken off the clock while it is built, because the builder would otherwise put them on a tree of
their own that reaches them well before the registers. Afterwards each SRAM hangs on the net one level above the
leaf that has a register nearest its clock pin, through a BUFx12f in front of the pin (the pin has 25 fF). A first
try on the leaf net itself, through a BUFx4, clocked ``u_seed_tx`` 109 ps after the mean of the registers. Hung one
level up, the farthest SRAM came within 30 ps of the mean.

After the tree the SDC is read again, so that the port budgets count from the tree's mean arrival, and setup is
repaired at the slow corner and hold at the slow and fast corners with 5 ps of margin for flat timing at the top.

Routing
-------

The first detailed route stopped at once, because the macro pins (M4 stubs at y = 0.060 um plus multiples of
0.048 um in the macro) lay between the M4 tracks. The floorplan had put the macros on the row grid. It now puts
their y on the M4 track grid (a multiple of 0.048 um), which moves them by 0.024 um and 0.084 um. The global route
then had no overflow with a quarter of each layer kept free, and after repair on the global routes the worst setup
slack was +6.7 ps and the worst hold slack +6.9 ps, so the detailed route was started. It ended with no violation,
and ``check_antennas`` found none, as ASAP7 has no antenna rules.

=================================  ============  ============  ============  ============
figure                             placement     clock tree    global route  sign-off
=================================  ============  ============  ============  ============
setup WNS, SS                      +42.4 ps      +4.1 ps       +6.7 ps       +22.0 ps
setup WNS, FF                                                                +95.8 ps
hold WNS, SS                       +16.4 ps      +5.0 ps       +6.9 ps       +17.8 ps
hold WNS, FF                       (ideal)       (both)        (both)        +6.6 ps
cells (no taps or fill)            27,529        30,607                      31,142
cell area                          4,587 um2     4,873 um2                   4,927 um2
utilization of the core            55.3%         57.4%                       57.8%
SLVT share                         14.6%         10.7%                       16.3%
=================================  ============  ============  ============  ============

The flow's own timing before sign-off read +18.1 ps of setup slack and +6.8 ps of hold slack on extracted wires.
The hold repair added 2,605 buffers after the tree and 516 at the global route, mostly on scan inputs next to their
chain neighbours.

Sign-off
--------

The run took 14 minutes. Its figures::

    setup_slack_func_SS_ns 0.022011    hold_slack_func_FF_ns 0.006608
    clock_skew_ns 0.035137             port_skew_ns 0.025026         clock_slew_ps 35.696
    drc_violations 0                   router_violations 0           drc_stock_markers 36419
    ir_drop_pct 0.17                   power_mw 30.66                utilisation_pct 57.78
    SIGNOFF FAIL pgv_port (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

The worst setup path runs through the generator lanes' adders::

    Startpoint: u_gen_lanes.g_stage[0].words_q[64]$_DFF_P_
    Endpoint: u_gen_lanes.g_stage[1].words_q[90]$_DFF_P_
                                            0.0220   slack (MET)

=============  ==================================================================================================
check          cause of the miss
=============  ==================================================================================================
gatesim        every run stops at 1078 ns, before the reset reaches the partition, on a TX payload beat of port 3.
               The RTL bench stops at the same point when it starts from random register values, so the netlist
               is not at fault. The bench checks the ports before the reset has reached them.
bench          test=resets reads the AHB ID register in the first cycle after a fabric reset and gets OKAY with 0
coverage       its runs need test=resets
mutants        its runs need test=resets
=============  ==================================================================================================

All four are listed in signoff/pending. The record check had no earlier row, and this run wrote runs/signoff.csv.

Not checked
-----------

The run was made on a copy of commit 447a47a, because the RTL in the working tree changed during the work. The
abstract views for the top were written from this routed database, with propagated clocks, but the top was not
synthesized against them. The DRC deck ran on 36 of the die's 150 windows. Flat timing with the top was not run.
