pgv_port-route-3: the partition signed off at the reduced RTL
=============================================================

The partition RTL after the area reduction (pgv_port-area-1) was taken through the clock tree, routing, fill and
the GDS merge with the flow of pgv_port-route-2, and signed off whole with
``signoff run signoff/pgv_port.toml -j 6 --record``. Every check passes, and the run wrote the figures below to
runs/signoff.csv. The netlist simulation, which failed in route-1 and route-2 because the bench judged the ports
before the reset had reached them from a random start, passes since the bench judges each port from the edge by
which its reset must have arrived.

Figures
-------

=================================  ============  ============
figure                             route-2       route-3
=================================  ============  ============
setup WNS, SS / TT / FF            +23.6 ps      +20.1 / +83.0 / +93.5 ps
hold WNS, FF / TT / SS             +5.8 ps       +7.0 / +11.1 / +14.7 ps
placed cells (no taps or fill)     30,981        30,152
cell area                          4,875 um2     4,638 um2
utilization of the core            57.4%         55.6%
clock skew / port skew             31.2 ps       42.4 / 35.1 ps
clock slew at TT                   35.4 ps       32.4 ps
static IR drop                     0.17%         0.17%
power                              30.3 mW       29.9 mW
DRC / router violations            0 / 0         0 / 0
coverage (lines, branches)                       100% / 100%
mutants (all, control)                           100% / 100%
=================================  ============  ============

Sign-off's last lines::

    PASS  gatesim      14 of 14 items passed, 894 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1036 s
    SIGNOFF PASS pgv_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not met
-------

The core is 55.6% used after routing against the specification's 53%, which the placement meets (52.9%). The
difference is the clock tree and the hold buffers, most of them on scan inputs next to their chain neighbours.
Stitching the chains by clock leaf should remove most of them. The DRC deck judged its sampled windows only; the
36,276 markers that a stock block also shows are not counted by sign-off.
