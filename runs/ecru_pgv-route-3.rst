ecru_pgv-route-3: scan chains by clock leaf, and the north strip fenced
=======================================================================

The top was rebuilt on the partition of pgv_port-route-5 with three changes from route-2.

The chains are stitched again by clock leaf in the tree stage, in each clock domain apart, as in the partition
(pgv_port-route-5). Seven chains of ``core_clk`` flops and one of ``fabric_clk`` flops keep their ports and
lengths. Of the 5,834 links of route-2, 4,959 joined flops of unlike leaves and carried 3,860 hold buffers. After
the restitch 497 links cross leaves and 351 hold buffers sit on paths that only shift.

The north strip over the partitions is an exclusive region (``north_strip``), fenced in the floorplan. The RX ports'
buffers join its group after the ports are buffered, so the legalizer keeps every other cell out. A hold buffer
that the repair puts on an RX port's net joins the group of the port buffer beside it: 13 such buffers lie on the
``rx_p<p>_ready`` outputs. ``make check-north-strip`` holds the final layout to it: every cell inside the fence
belongs to the group, and every member lies on an RX port's path. It fails on the four bad layouts of
tests/flow/run_strip_inputs.py.

A first build of the restitch failed sign-off's equivalence check at four registers. Where a repair buffer drove
both the old last flop's functional loads and the path to ``scan_out``, the restitch had moved that buffer to the
new last flop. The walk back from each ``scan_out`` pin now stops at the first net with other loads, and the
whole run was repeated on the mended layout.

Cells by class
--------------

From ``make cell-classes`` on the final netlists:

===============================  ================  ================
class                            route-2           route-3
===============================  ================  ================
synthesized                      15,336            15,460
clock tree                       836               738
port buffers                     2,369             2,369
setup and slew repair            3,815             3,297
hold repair, functional paths    5,430             4,717
hold repair, shift-only paths    3,860             351
all placed cells                 31,646            26,932
rows used (cells and taps)       37.2%             33.9%
core used (cells and macros)     84.8%             84.2%
===============================  ================  ================

The figure of 84.8% in route-2's record was the core's use, macros included; the rows themselves were 37.2% used.
Most of the functional hold buffers sit ahead of the output ports, whose hold budget is 0 ps.

Sign-off
--------

``signoff run signoff/ecru_pgv.toml -j 8 --out build/signoff/ecru_pgv --record`` took 33 minutes. Every layout
check passed. The mutant check failed at 83.3% of the drawn mutants (25 of 30, at least 85%), because the run
read the testbench while its directed cases were being extended, and mutant 23 of the window's youngest-context
search went uncaught. The release run repeats the check on the finished testbench.

================================  ============================  ============================
figure                            route-2                       route-3
================================  ============================  ============================
setup WNS, SS / TT / FF           +19.8 / +164.5 / +235.4 ps    +37.7 / +181.7 / +255.9 ps
hold WNS, FF / TT / SS            +10.9 / +19.3 / +25.6 ps      +11.3 / +19.3 / +29.3 ps
port skew, core_clk at SS         45.9 ps (limit 47)            38.2 ps
static IR drop                    1.36% / 1.26%                 1.36%
placed cells                      31,646                        26,932
cell area                         4,620 um2                     4,211 um2
power                             170.5 mW                      170.4 mW
die area (goal at most 79,350)    79,350 um2                    79,350 um2
DRC / router violations           0 / 0                         0 / 0
coverage (lines, branches)        99.8% / 99.2%                 100% / 99.5%
mutants (all, control)            26 of 30, 19 of 20            25 of 30, 19 of 20
================================  ============================  ============================

The last lines::

    FAIL  mutants      1 of 2 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ecru_pgv (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on the same layout: flat timing +10.8 ps setup at SS (``rx_p2_ready``) and +7.5 ps hold at
FF; the scan shift passes through all 8 chains of the top and 16 of the partition; the hand-off read-back passes
at every corner, with the worst port at SS +19.3 ps (``vrd_p3_ready``).

Not met
-------

The mutant check, as above. The DRC deck judged its sampled windows only.
