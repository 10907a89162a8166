pgv_port-route-8: hold margins for the scan links
=================================================

Release 1.1's partition held 502 hold buffers that serve only scan links (a flop's QN to the next flop's SI),
against 193 in release 1.0, and route-7 held 611. Each was traced to the link it mends, on release 1.1's layout
rebuilt from its commit (run pgv_port-shift-1, identical to route-6), with ``scripts/cell_classes.py
--shift-links`` and a scratch timing session that took each link's buffers out. The tree stage placed 111 of
them, and the repair on the global routes, at 16 ps, the other 391.

===============================  =====  =======  ====================  ===========  ======================
link                             links  buffers  capture less launch   length       hold slack without
                                                 clock, FF (median)    (median)     the buffer (median)
===============================  =====  =======  ====================  ===========  ======================
within a leaf, LVT launch        296    296      -0.5 to +1.6 (0.0)    1.6 um       12.6 to 16.7 (15.2) ps
within a leaf, SLVT launch       38     38       -0.7 to +0.6 (0.0)    1.1 um       8.6 to 15.6 (11.0) ps
between leaves                   139    151      -9.0 to +9.3 (+0.4)   2.4 um       -7.6 to +17.1 (8.3) ps
scan_in port to first flop       15     15       (port)                (port)       -26.7 to -3.7 ps
other launching cells            2      2
all                              490    502
===============================  =====  =======  ====================  ===========  ======================

Links within a leaf took a buffer only behind a fast flop: none of 3,966 links with an RVT launch, 296 of 1,114
with an LVT launch and 38 of 107 with an SLVT launch. Their two clocks agree within a picosecond, and they met
hold by 9 to 17 ps without a buffer, so they were buffered only because the repair on the global routes asks
16 ps. That margin stands for the detailed route's loss, measured on functional paths (route-6's record). Links
between leaves lose the derates on the clock paths that the two flops do not share (16.7 ps median), which the
timer gives back only down to the deepest clock net both share. The SRAM clock gates are no separate cause, and
no chain ends on a synchronizer.

Fix
---

The route stage repairs every path to the tree stage's 10 ps, and then the functional paths to 16 ps, with the
scan inputs excepted from hold for that one call (``flow/pgv_port/route.tcl``). The exception only scopes the
repair: it is taken off before any report, and neither the constraints nor sign-off hold one. A first fix in the
chain order was also tried (branch runs pgv_port-shift-2 to shift-6, not kept): ordering each chain so that every
link meets 18 ps cut the shift-only buffers of route-6's layout from 502 to 228, but it lengthened the scan wires
by 6.5 mm and left the final hold at +3.1 ps, so the margin fix was taken instead.

The run was ``make gds-pgv_port`` and ``make signoff`` at commit 31b1795, and a rebuild from an empty folder at
eight threads gave byte-identical layouts of both levels. Every check of the partition passed but the record,
whose figures moved with the core and were then renewed.

Results
-------

``make cell-classes`` on the final netlists:

====================================  ===============  ===============  ===============
class                                 route-6          route-7          route-8
====================================  ===============  ===============  ===============
hold buffers, shift only              502 (30.0 um2)   611 (36.5 um2)   124 (8.1 um2)
hold buffers, functional              1,079 (89.7)     1,036 (89.5)     1,035 (89.4)
setup and slew repair                 1,872 (165.0)    1,797 (149.8)    1,797 (149.8)
placed cells / cell area              28,179 / 4,487   28,331 / 4,497   27,843 / 4,469
====================================  ===============  ===============  ===============

Of route-8's 124 shift-only buffers, 11 sit on links within a leaf (SLVT launches), 92 on links between leaves and
21 behind the scan input ports. Sign-off:

================================  ============================  ============================
figure                            route-7                       route-8
================================  ============================  ============================
utilization (cells and macros)    52.2%, 52.5% with taps        52.0%, 52.3% with taps
setup WNS, SS / TT / FF           +20.0 / +84.6 / +95.8 ps      +17.7 / +84.3 / +95.5 ps
hold WNS, FF / TT / SS            +10.5 / +17.0 / +21.2 ps      +7.5 / +14.3 / +21.4 ps
shift mode, setup SS / hold FF    +5,802 / +10.5 ps             +5,802 / +7.5 ps
clock skew / port skew            40.7 / 28.4 ps                42.5 / 29.7 ps
static IR drop                    0.10%                         0.10%
power at TT, workload             19.12 mW                      19.11 mW
================================  ============================  ============================

The worst hold is now on a scan link (``u_front.port_error`` SI, +7.3 ps in the router's extraction): the
detailed route took 2.7 ps from the 10 ps of the global routes. Flat timing across both levels, on the top of
ecru_pgv-route-6, reads the same link at +7.3 ps, so the link loses nothing between the levels, and gives
+12.5 ps of setup at SS.
