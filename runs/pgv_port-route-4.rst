pgv_port-route-4: the partition repaired with margins for the paths between the levels
======================================================================================

The top's first routed run (ecru_pgv-route-1) missed setup on the engine inputs and hold on the RX inputs by up
to 24 ps. Both come from the clock paths that the top's registers and a partition's registers do not share:
about 600 ps each at SS, on which the 5% derates take 30 to 40 ps from every path between the levels, for setup
and for hold at once. No balance of the two trees can give that back, so the partition leaves the top room.

The flow times the engine inputs (``txd_*``, ``txp_ready``, ``vrd_ready``) against 505 ps in place of the
constraints' 465 ps, and the engine and RX inputs for hold as if their data came 25 ps early (the setting
``flow_input_delays``, applied after each read of the constraints). Sign-off and the timing views read the
constraints alone. The RTL and the floorplan are those of route-3. The partition was routed to GDS in about a
minute on 8 threads and signed off whole with
``signoff run signoff/pgv_port.toml -j 6 -D port_build=build/pgv_port --record``, which renewed its rows in
runs/signoff.csv.

Figures
-------

At the partition's own budgets, read by the flow's timing on the final database:

===================================  ============  ============
paths                                route-3       route-4
===================================  ============  ============
engine inputs, setup at SS           +66.9 ps      +62.3 ps
engine inputs, hold at FF            +20.0 ps      +42.3 ps
RX inputs, hold at FF                +33.8 ps      +38.9 ps
===================================  ============  ============

Sign-off:

================================  ==========================  ==========================
figure                            route-3                     route-4
================================  ==========================  ==========================
setup WNS, SS / TT / FF           +20.1 / +83.0 / +93.5 ps    +26.9 / +82.9 / +94.3 ps
hold WNS, FF / TT / SS            +7.0 / +11.1 / +14.7 ps     +6.0 / +10.7 / +19.6 ps
placed cells (no taps or fill)    30,152                      30,116
cell area                         4,638 um2                   4,634 um2
utilization of the core           55.6%                       55.6%
clock skew / port skew            42.4 / 35.1 ps              37.4 / 29.6 ps
clock slew at TT                  32.4 ps                     34.0 ps
static IR drop                    0.17%                       0.17%
power                             29.9 mW                     29.9 mW
DRC / router violations           0 / 0                       0 / 0
coverage (lines, branches)        100% / 100%                 100% / 100%
mutants (all, control)            100% / 100%                 100% / 100%
================================  ==========================  ==========================

Sign-off's last lines::

    PASS  drc          3 of 3 items passed, 798 s
    PASS  ir           2 of 2 items passed, 809 s
    PASS  rtl          7 of 7 items passed, 820 s
    PASS  mutants      2 of 2 items passed, 840 s
    SIGNOFF PASS pgv_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The GDS merge was later changed to leave the header dates out, so that the same layout always gives the same
file. The partition's GDS was merged again from the same database (its DEF hash unchanged), and the whole run
repeated on it with the same figures and verdict, so that the top's levels check finds a run on that GDS.

Not met
-------

The core is 55.6% used after routing against the specification's 53%, which the placement meets (52.9%), as in
route-3. The margins cost nothing measurable in area. The DRC deck judged its sampled windows only.
