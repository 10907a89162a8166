ecru_pgv-route-5 and route-6: the top on the taller partitions
==============================================================

The top was rebuilt from synthesis on the partitions of pgv_port-route-7 (route-5) and pgv_port-route-8
(route-6). The partitions are 98.82 um tall and stand 1.87 um below the north edge as before, so their south edges
moved from 15.12 to 14.31 um. The spine's trunk and leaf buffers keep their depths below the partitions (7.02 and
4.59 um), the west region's macro rows stay at 15.12 and 72.19 um, and the west pins are placed from the pin map
of release 1.1. ``make check-pin-map`` found all 2,394 pins of both runs where release 1.1 put them.

Each run was ``make gds-ecru_pgv THREADS=8`` followed by the top's sign-off run. Both passed every check but
``levels`` (the partition's run then failed its record check) and ``record``, whose setup and wire figures moved.

Sign-off
--------

================================  ============================  ============================  ============================
figure                            route-4 (release-1.1)         route-5                       route-6
================================  ============================  ============================  ============================
setup WNS, SS / TT / FF           +47.6 / +179.5 / +251.9 ps    +26.9 / +176.5 / +245.5 ps    +40.9 / +174.1 / +241.6 ps
hold WNS, FF / TT / SS            +9.2 / +17.3 / +23.7 ps       +8.7 / +13.6 / +15.0 ps       +8.1 / +18.7 / +26.9 ps
shift mode, setup SS / hold FF    +238.4 / +9.2 ps              +270.5 / +8.7 ps              +260.6 / +8.1 ps
port skew, core_clk at SS         32.3 ps                       41.8 ps                       21.3 ps
static IR drop, VDD / VSS         0.86% / 0.80%                 0.86% / 0.77%                 0.86% / 0.77%
power at TT, workload             105.3 mW                      105.6 mW                      105.8 mW
synthesized / placed cells        15,731 / 22,959               15,685 / 22,876               15,693 / 22,681
wire length                       291,909 um                    301,072 um                    303,578 um
================================  ============================  ============================  ============================

Each run synthesized the top again against its partition's views, so its tree and balance differ. In route-5 a
port register of the statistics path (``u_stats1.sum_conn[5]``) stood 41.8 ps from the mean at SS, within the
47 ps of the specification; in route-6 the worst port register is 21.3 ps away. The worst setup path of route-5
ran from the ``txd_p3_valid`` pin into the partition (+26.9 ps), and route-6 gives +40.9 ps.

The strip
---------

The global route of route-6 converged with no edge short of tracks, but 169 gcell edges, all horizontal and in
the south strip, took 173 tracks of the quarter that it keeps for the detailed route, against 15 in release 1.1.
Most lie under the first partition (x = 100 to 200 um), and the tightest area (x = 90.1 to 92.3 um, y = 12.5 to
14.8 um) is the strip's corner below it. The detailed route left no violation. ``scripts/cut_wires.py`` finds the
busiest cut of route-6 at x = 165 um, with 498 wires on 61.2% of the free tracks (M2 51.6%, M4 68.8%, M6 65.3%),
against 479 wires on 55.6% at x = 157 um in release 1.1.

Between the levels
------------------

The room for hold at the partitions' inputs, from the final stage of route-6 (the least at either corner):
RX -36.7 ps, engine inputs -38.0 ps, slice inputs +2.9 ps, against -37.0, -38.0 and -7.7 ps in release 1.1. The
partition's flow keeps repairing those inputs against -30, -30 and -3 ps, because the room counts no credit for
the shared clock path and the reference register's early derate (about 12 ps), and flat timing across both
levels of route-6 gives +12.5 ps of setup at SS and +7.3 ps of hold at FF (release 1.1: +12.6 and +10.2 ps).

The top's SRAM clock pins of route-6 arrive at 595.2 to 610.1 ps at SS and 350.6 to 366.5 ps at FF, with the
mean register at 634.5 and 371.9 ps (``final_macro_clocks.txt`` and ``final_arrivals.txt`` of the finish stage).
Release 1.0 had 590.5 to 682.0 and 336.3 to 385.5 ps with the mean at 633.2 ps at SS, and release 1.1 559.5 to
626.0 and 324.8 to 369.8 ps with the mean at 615.0 ps. The gates' enables meet setup at SS by +166.5 to
+305.3 ps.

Cells by class (``make cell-classes``), route-6 against release 1.1: hold buffers on functional paths 352 against
880, shift-only 109 against 139, setup and slew repair 3,450 against 3,473, clock tree 888 against 560. The tree builder's log of route-6 shows a tree of 838 core_clk buffers with 14.9 ps of skew among them, where release 1.1's had 484 and 45.2 ps; that is where the port registers' 21.3 ps came from, for 29 um2 more. The block's functional hold buffers
are 352 + 4 x 1,035 = 4,492 (release 1.1: 5,196; at most 7,506).
