ecru_pgv-route-2: RX port buffers in a north strip, and the clock between the levels
=====================================================================================

The top was rebuilt from synthesis against the partition of pgv_port-route-4, whose views were written from its
final database at SS, TT and FF, each corner in a session of its own. Each layout variant below was taken
through the clock tree and both routes in about two minutes on 8 threads, and judged by sign-off's
``--only parasitics,electrical,slack,clocks`` (about eight minutes) before the whole run.

RX ports
--------

In ecru_pgv-route-1 the partitions' north edges stood on the block's north edge, so each RX pin stood on its
partition's pin: 756 nets had no wire and no port buffer, and at FF their hold missed by 24 ps with nowhere to
put a buffer. The partitions now stand 1.87 um lower. The three rows above them hold one BUFx2 for each RX
port, straight under its pin. A first strip of 2.7 um left the south strip 14 um tall and the global route
1.9% over capacity there. At 1.6 um the tap insertion, which cuts rows round every macro with a y halo, took the
strip's rows off over the partitions, the RX buffers piled into the channels' ends and 747 nets crossed the
partitions on M7. With the taps given no y halo (the rows are cut once already) and a 1.87 um strip, the south
strip keeps 15.1 um and the global route has no overflow.

Clock between the levels
------------------------

The top's registers and the partitions' share only the first trunk stages, so the 5% derates on about 600 ps of
clock path on each side take 30 to 40 ps from every path between the levels, for setup and hold at once. The
partition leaves room for it (pgv_port-route-4). At the top, four causes made the balance of the two trees
wander by up to 60 ps from one variant to the next, and each was mended:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cause
     - fix
   * - The global routes' estimates read the spine up to 90 ps slower than the extracted wires.
     - The delay buffers ahead of the top tree are counted after extraction, by the worst of setup into and out
       of the partitions at SS and hold into and out of them at FF.
   * - The buses on the west half of the south strip coupled to the spine, and clocked the west pair of
       partitions 35 ps after the east pair.
     - The spine's wires keep two free tracks each side, and the west pair's lag fell to 12 ps.
   * - The port budgets counted from a register chosen near the mean before any wire existed, and the repair
       put 117 ps of hold buffers on an output.
     - The constraints are read again after every estimate and extraction.
   * - The scan enable's nets sit under case analysis, so the repair saw no slew on them.
     - The slew repair runs with the scan enable free, and 18 pins at up to 459 ps fell to none.

The top tree hangs on the spine after its second trunk stage, the stage that balanced best once two BUFx4 delay
buffers were counted. The reset synchronizer's first stage, a port register, came 61 ps after the mean at SS
against sign-off's bound of 47 ps, and now hangs on a chain of three BUFx2 from a nearby net of the tree.

Flat timing read the paths from the top's register slices into a partition's SRAM 80 ps worse than the views
did: the views carry no derate on the partition's own paths. The top's setup repairs now give the paths from
its registers into the partitions 100 ps of margin, and the slice drivers were sized up.

The arrival at every partition's port registers and at the top's own registers, from
build/ecru_pgv/reports/final_partition_arrivals.txt on the final wires::

    corner   registers                                   pin_ps   tree_ps   mean_ps earliest_ps latest_ps
    slow     u_port0 port registers                       375.1     257.2     632.3     605.0     659.5
    slow     u_port1 port registers                       377.8     257.3     635.0     607.8     662.3
    slow     u_port2 port registers                       360.8     257.1     617.9     590.7     645.2
    slow     u_port3 port registers                       356.3     256.9     613.2     586.0     640.5
    slow     top's own core_clk registers (6258)              -         -     643.4     588.9     715.1
    fast     u_port0 port registers                       239.9     135.7     375.6     361.7     389.4
    fast     u_port1 port registers                       242.3     135.8     378.1     364.2     391.9
    fast     u_port2 port registers                       228.9     135.7     364.5     350.7     378.4
    fast     u_port3 port registers                       224.5     135.6     360.0     346.2     373.9
    fast     top's own core_clk registers (6258)              -         -     371.5     342.5     416.5

The flow's own timing on the final wires, worst of each class::

    setup into the partitions 26.1, out of them 18.0; hold into them 33.3, out of them 27.6 ps

ECO
---

The first whole run of this layout gave SIGNOFF PASS (setup +19.8 ps at SS, hold +10.9 ps at FF), but flat
timing missed setup by 20.2 ps at ``rx_p0_ready``. That path, from the top's reset pipeline through partition 0's
gate from ``core_rst_n`` to ``rx_ready``, carried four hold buffers (126 ps at SS) that the repairs had placed
before the last balance of the two trees; on the final wires the output kept 81 ps of hold at FF. The ECO stage
(flow/ecru_pgv/eco.tcl, on the routed database) takes such buffers out, nearest the port first, on every output
port with less than 60 ps of setup, while every path through them keeps the 5 ps hold margin and a 20 ps reserve,
and routes the changed nets again in place::

    flow: 610 hold buffers taken out ahead of 377 output ports
    flow: eco: worst slack 10.9 ps, hold 11.3 ps

========================================  ==================  ==================
figure                                    before ECO          after ECO
========================================  ==================  ==================
setup out of the partitions, SS (flow)    +14.3 ps            +47.9 ps
hold out of the partitions, FF (flow)     +25.0 ps            +26.5 ps
flat timing, func at SS: setup / hold     -20.2 / +19.1 ps    +14.2 / +19.1 ps
flat timing, func at FF: setup / hold     +219.6 / +6.4 ps    +219.7 / +6.4 ps
placed cells (no taps or fill)            32,256              31,646
========================================  ==================  ==================

Sign-off
--------

The whole run after the ECO, ``signoff run signoff/ecru_pgv.toml -j 8 --out build/signoff/ecru_pgv --record``,
followed the partition's own whole run on the same GDS and RTL (pgv_port-route-4) and renewed the top's rows in
runs/signoff.csv. The run before the ECO had also passed, with the same setup and hold. The last lines::

    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  drc          3 of 3 items passed, 1823 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecru_pgv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ============================  ============================
figure                             route-1                       route-2, after the ECO
=================================  ============================  ============================
setup WNS, SS / TT / FF            -6.3 ps (SS)                  +19.8 / +164.5 / +235.4 ps
hold WNS, FF / TT / SS             -23.6 / -12.1 ps (FF, TT)     +10.9 / +19.3 / +25.6 ps
RX nets without wire               756                           0
slew over the limit                22 pins                       0
port skew, core_clk at SS          within 47 ps                  45.9 ps
static IR drop, VDD / VSS          1.37%                         1.36% / 1.26%
placed cells (no taps or fill)     32,999                        31,646
cell area                          4,735 um2                     4,620 um2
power                              170.4 mW                      170.5 mW
DRC / router violations            0 / 0                         0 / 0
coverage (lines, branches)                                       99.8% / 99.2%
mutants (all, control)             26 of 30, 19 of 20            26 of 30, 19 of 20
flat timing, setup / hold          -26.5 / -24.2 ps              +14.2 / +6.4 ps
=================================  ============================  ============================

Not met
-------

Nothing that sign-off or the project's checks judge. The top's own rows are 84.8% used. A few repair and clock
buffers of the west region were legalized into the north strip over the first two partitions. The last
register of scan chain 1, a port register through ``scan_out[1]``, is 45.9 ps from the mean at SS, against
sign-off's bound of 47 ps. The partitions' views carry no derate on the partitions' own paths; the top's repair margin and
flat timing cover that. The DRC deck judged its sampled windows only.
