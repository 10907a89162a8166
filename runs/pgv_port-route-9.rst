pgv_port-route-9: spare clusters and decap fill
===============================================

Release 1.4 lays the partition out again from release 1.2's synthesis, with spare-cell clusters and decap fill
(Ecru-PGV specification, sections Floorplan and Release 1.4). The floorplan stage puts 27 clusters on a 21 um
lattice over the core (25 between the macro columns, two in the band between the macro rows), each fixed on two
rows and held from the repairs. After the repair on the global routes, every free site takes a decap cell, largest
first, and filler cells take the gaps that no decap fits, before the detailed route.

The run was ``make gds-pgv_port`` and ``make signoff-pgv_port`` at eight threads on the flow of commit 241d55b, from
release 1.2's synthesis. Sign-off ended SIGNOFF PASS with 29 checks, the record among them.

===================================  ===================  ===================
figure                               route-8 (rel. 1.2)   route-9
===================================  ===================  ===================
setup at SS (sign-off)               +17.7 ps             +19.0 ps
hold at FF (sign-off)                +7.5 ps              +7.6 ps
utilization (sign-off's goal)        52.0%                52.3%
placed cells / cell area             27,843 / 4,469 um2   28,137 / 4,509 um2
spare cells                          none                 405 cells, 55.5 um2 (0.40% of the core)
decap cells                          none                 26,413 cells, 5,761.9 um2
filler cells                         214,959              16,319 cells, 338.2 um2
functional hold buffers              1,035                1,195
power at TT, workload                19.1 mW              19.2 mW
router violations                    0                    0
===================================  ===================  ===================

``make check-spares`` reads the final layout: 27 complete clusters, every own-logic cell within 20.55 um of one
(``hold3883``). The spare flops take the chains to 349 and 350 flops, and ``make scan-shift`` shifts all 16. The
flow's last slack on the extracted routes was +2.4 ps for setup and +5.2 ps for hold, and sign-off read both
better, as in earlier runs.

The decap cells' first-metal shapes could have kept the router from some pins, so the fill goes in ahead of the
detailed route, which finished with no violation. A probe placed the same fill on release 1.3's routed partition
behind its detailed route (``filler_placement`` on its ``5_route`` database, not kept): 25,850 decap cells, and the
router's check found no marker, since signal routes start at M2. The partition keeps the fill ahead of the route
all the same, because nothing after the route adds a cell there.
