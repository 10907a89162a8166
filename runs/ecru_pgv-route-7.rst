ecru_pgv-route-7: the merged top with spare clusters, decap fill and guarded port buffers
=========================================================================================

Release 1.4 synthesizes the top from the merged RTL, with the read-and-clear in it, and lays it out again on
pgv_port-route-9's views. The floorplan stage puts a lattice row of clusters along the south strip at a 33 um pitch,
and then clusters wherever a row stretch of the west region is still out of 23 um of reach: 30 clusters, 25 of
them on the lattice. After the buffers are put on the ports and the chains stitched, the top keeps every port
buffer and its port net from the repairs. The scan ports now get their buffers at their pins during the stitch.

The first try stood the ``scan_out`` buffers beside each chain's last flop, as the stitch had always done, so the
guarded port net was the long wire to the pin and no repair could buffer it: ``scan_out[6]`` missed setup by
448.6 ps at placement. With the buffers at their pins the long wire is the buffer's input, which the repairs
buffer, and placement ended at +34.3 ps.

The top's repairs run on its extracted routes, after the detailed route, so its decap fill is the first step of
the finish stage. A probe placed the same fill on release 1.3's routed top behind its detailed route
(``filler_placement`` on its ``4_eco`` database, not kept): 33,017 decap cells, and the router's check found no
marker, since signal routes start at M2. The finish stage checks its own filled layout the same way.

The run was ``make gds-ecru_pgv`` and ``make signoff-ecru_pgv`` at eight threads at commit 241d55b. Sign-off passed
every check but the record, whose figures moved with the merged RTL and the new layout.

===================================  ======================  ======================
figure                               ecru_pgv_eco-3 (1.3)    route-7
===================================  ======================  ======================
setup at SS (sign-off)               +31.0 ps                +43.9 ps
hold at FF (sign-off)                +8.4 ps                 +7.8 ps
port skew, core_clk                  22.0 ps                 24.8 ps
power at TT, workload, block         105.9 mW                106.0 mW
static IR drop                       0.86%                   0.86%
synthesized / placed cells           16,311 / 23,531         16,332 / 23,507
spare cells                          none                    450 cells, 61.7 um2 (0.08% of the core)
decap cells                          none                    32,970 cells, 7,766.5 um2
filler cells                         281,632                 15,214 cells, 313.5 um2
functional hold buffers, top         355                     200
mutants caught (all, control)        27 of 30 / 19 of 20     26 of 30 / 19 of 20
flat timing (setup SS, hold FF)      +12.5 / +7.3 ps         +12.0 / +7.8 ps
hand-off read-back, worst port       3.4 ps                  4.4 ps
===================================  ======================  ======================

Record items that failed: cell area 3,984.9 um2 against 3,871.1, excepted endpoints 1,912 against 1,512, synthesized
cells 16,332 against 15,693 and wire length 312,371 um against 303,580 um, all from the merged read-and-clear
and the layout. ``make check-spares`` reads 30 complete clusters, every own-logic cell within 22.71 um of one, and
21 clusters along the south strip at most 34.56 um apart. The other own checks passed on this layout.
