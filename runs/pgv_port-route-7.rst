pgv_port-route-7: a core sized for the measured cells
=====================================================

Route-6 (release 1.1) stood at 54.2% of its core, against the specification's 53%. Its cells were not the cause:
they took 4,487 um2, 2.2% under the 4,590 um2 that the plan sized the partition for. The plan had sized the die
at 53%, while utilization counts the core, and the 1.08 um margin left a core of 354 rows of 2,608 sites
(13,461 um2) in the 143 x 98 um outline. This run gives the partition the core that its cells need, at the same
RTL, flow margins and budgets, and with the block's pins where release 1.1 put them.

* The core is 364 rows of 2,638 sites (14,000 um2), which holds route-6's cells, taps and macros at
  (4,487 + 42 + 2,809) / 14,000 = 52.4%. The margin is one row (0.27 um) on every side, in place of four, so
  the outline is 143 x 98.82 um (14,131 um2, goal at most 14,550 um2). The margin alone gives 360 rows, and the
  other four come from the block's south strip, which is now 14.31 um tall in place of 15.12 um.
* The margin keeps the rows' rails, the taps and the M5 straps a row clear of the edge pins, which are 37 to
  84 nm long on M3 and M5. The M5 straps keep their x on the die (the first at 1.38 um), so they stand where
  they stood against the pins.
* Both levels place their pins from pin maps written from release 1.1's final layouts
  (``scripts/pin_map.py``). The partition's pins keep their offsets along their edges, and the top's pins
  follow them, so no pin of the block moves. The west region keeps its macro rows at 15.12 and 72.19 um.
* The flow writes sign-off's supply feed points from the partition's floorplan. They now reach the top strap
  pair at y = 97.98 um; the committed list of route-6 stopped at 93.8 um.

The run was ``make gds-pgv_port THREADS=4`` and ``make signoff-pgv_port THREADS=8`` at commit 117e45c. Every check
passed but two items of the record check, whose figures moved with the core (core area and utilization), and
the goals item that asked to clear the pending row, which was then cleared::

    PASS  ir           2 of 2 items passed, 925 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/utilization_pct: nothing fails under the pending row pgv_port:goals:utilization_pct: remove the row
    FAIL  record       20 of 22 items passed, 0 s
    figures: ... die_area_um2=14131 core_area_um2=14000 cell_area_um2=4497.3 ... power_mw=19.117 ... utilization_pct=52.187

Sign-off
--------

================================  ============================  ============================
figure                            route-6 (release-1.1)         route-7
================================  ============================  ============================
outline                           143 x 98 um, 14,014 um2       143 x 98.82 um, 14,131 um2
core                              354 x 2,608 sites, 13,461     364 x 2,638 sites, 14,000
                                  um2                           um2
utilization (cells and macros)    54.2%, 54.5% with taps        52.2%, 52.5% with taps
setup WNS, SS / TT / FF           +21.5 / +80.0 / +95.8 ps      +20.0 / +84.6 / +95.8 ps
hold WNS, FF / TT / SS            +11.3 / +20.9 / +26.9 ps      +10.5 / +17.0 / +21.2 ps
shift mode, setup SS / hold FF    +5,768 / +11.3 ps             +5,802 / +10.5 ps
clock skew / port skew            22.6 / 14.4 ps                40.7 / 28.4 ps
static IR drop                    0.11%                         0.10%
power at TT, workload             19.04 mW                      19.12 mW
placed cells / cell area          28,179 / 4,487 um2            28,331 / 4,497 um2
SLVT share (flow, final)          14.7%                         22.5%
wire length                       163,123 um                    165,590 um
================================  ============================  ============================

The cells grew by 10 um2 and the core by 539 um2. Placement spread the same logic over 4% more rows, which
lengthened the wires by 1.5% and moved the tree: its skew rose from 22.6 to 40.7 ps and the port registers' from
14.4 to 28.4 ps, within the 47 ps of the specification. Setup repair then chose more SLVT cells (22.5% of cells
against 14.7%, at most 32%), and leakage rose from 0.57 to 0.59 mW.

The south strip
---------------

``scripts/cut_wires.py`` counts the routed horizontal wires that cross a vertical cut of the strip, and the
horizontal tracks there that no supply wire covers. The busiest cut of each top layout was found by sweeping the
cut over the partition row in steps of 1 um:

=================  ================================  ================================
figure             ecru_pgv-route-4 (release-1.1)    ecru_pgv-route-5 (on route-7)
=================  ================================  ================================
strip height       15.12 um                          14.31 um
busiest cut        x = 157 um, 479 wires             x = 144 um, 473 wires
free tracks used   55.6% (M2 42.9, M4 60.0,          58.1% (M2 43.8, M4 68.1,
                   M6 69.4%)                         M6 66.3%)
cut at x = 176 um  475 wires, 55.1%                  428 wires, 52.6%
=================  ================================  ================================

The global router keeps a quarter of each layer for the detailed route, so 58% of the free tracks is about 77% of
what it may fill. The top's global route converged with no edge short of tracks, and its detailed route left no
violation (ecru_pgv-route-5). The strip's use of the router's reserve is in ecru_pgv-route-6.

What was not done
-----------------

Width from the east margin was not taken, because it would have moved three partitions and the pins of three
ports. The record check's two items were renewed with route-8. The partition's hold margins on the scan links
were changed next, in route-8.
