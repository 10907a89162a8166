ecru_pgv-route-1: the first routed top and its first whole sign-off run
========================================================================

The top was built from its placement (ecru_pgv-place-3) against the routed partition in build/pgv_port, whose
views were written from its final database at SS, TT and FF with propagated clocks. It was given its clock trees,
routed on M2 to M7, filled, streamed with the four partitions' GDS and the SRAMs as black boxes, and signed off
whole with ``signoff run signoff/ecru_pgv.toml -j 4 --out build/signoff/ecru_pgv``. The routing, LVS, clocks,
IR drop, bench and equivalence checks pass. The run fails on the RX ports, on hold and setup at the partitions'
ports, on slew at the scan enable, and on the partition's own run, as listed in signoff/pending.

Clocks
------

The register trees of core_clk and fabric_clk are built with the partitions' and the SRAMs' clock pins taken off
the clock. Each SRAM then hangs on the ungated register tree beside the register or clock gate nearest its pin.
Most statistics registers sit behind clock gates, so with registers alone the SRAMs were hung 50 to 160 um from
their pins and clocked 164 ps after the mean. Counting the gates too brought that to 55 ps.

The partitions' clock pins hang on a spine of BUFx16f in the south strip: a trunk of three stages from the clock
pin to the middle of the row, one buffer in the middle of each pair of partitions, and a BUFx12f under each pin.
The branches are equal in length, so the four pins are clocked within 15 ps of each other on the final wires.

The partitions' own tree is read from their views, as the middle of ``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's slew (257.6 ps at SS and 137.1 ps at FF). The top's tree takes its root from
the spine's trunk, at the last stage that leaves the top's registers no later than the partitions', and BUFx4
delay buffers ahead of the root close the rest. The two trees then share the trunk up to the tap. A first spine of
65 um steps was mostly cells and a top tree from the clock pin mostly wire, and balanced at SS they were 45 ps
apart at FF. With 130 um steps the two corners agree within 20 ps.

Each of placement, global route and extraction reads the trees differently, so the balance is taken again at each.
The global route found the top 42 ps late at SS, and one delay buffer came out. The extracted wires then found it
31 ps early, and one went back in, routed in place.

The arrival at every partition's port registers and at the top's own registers, from the script in
flow/ecru_pgv/arrivals.tcl (build/ecru_pgv/reports/final_partition_arrivals.txt), on the final wires::

    corner   registers                                   pin_ps   tree_ps   mean_ps earliest_ps latest_ps
    slow     u_port0 port registers                       383.9     257.6     641.5     609.9     673.1
    slow     u_port1 port registers                       381.4     257.6     639.0     607.4     670.6
    slow     u_port2 port registers                       369.2     257.5     626.7     595.1     658.3
    slow     u_port3 port registers                       368.9     257.4     626.4     594.8     658.0
    slow     top's own core_clk registers (6258)              -         -     641.9     589.8     686.4
    fast     u_port0 port registers                       244.7     137.1     381.9     365.4     398.3
    fast     u_port1 port registers                       242.5     137.1     379.5     363.1     396.0
    fast     u_port2 port registers                       233.4     137.1     370.5     354.0     387.0
    fast     u_port3 port registers                       233.2     137.1     370.3     353.8     386.8
    fast     top's own core_clk registers (6258)              -         -     367.1     354.4     398.7

Routing
-------

The repair's cures against neighbours' noise at the partitions' edges buffered 7,454 nets with 7,884 buffers on
the first global route and left setup 256 ps worse, so they are turned off. The global route then had no overflow
and used 18.4% of the derated tracks (M4 the most, at 40.4%). The detailed route ended with no violation.

=================================  ============  ============  ============  ============
figure                             clock tree    global route  routed        sign-off
=================================  ============  ============  ============  ============
setup WNS, SS                      -2.6 ps       -34.8 ps      -12.8 ps      -6.3 ps
hold WNS, both corners             -31.5 ps      -3.3 ps       -21.9 ps      -23.6 ps
top's registers from the mean      54.4 ps       67.4 ps       52.1 ps
partitions against the top, SS     +10.4 ps      -10.4 ps      -15.5 ps
partitions against the top, FF     +22.3 ps      -6.1 ps       +14.7 ps
cells (no taps or fill)            26,043        31,848        32,999
cell area                          4,154 um2                   4,735 um2
SLVT share                         4.1%                        3.5%
=================================  ============  ============  ============  ============

Hold repair at the clock tree and at the global route added about 10,000 buffers, most on the scan paths between
registers of unlike leaves and on the partitions' outputs to the ports.

Flat timing
-----------

``make flat-timing`` links both levels' final netlists, reads the top's wires and each partition copy's under its
instance, and times func and shift at SS and FF::

    flat: FAIL func slow: setup -26.5 ps at u_port2/u_front.txd_ready_q$_SDFF_PP0_/D, hold -15.7 ps at u_port0/u_front.port_conn[3]$_DFF_P_/D
    flat: FAIL func fast: setup 205.8 ps at u_port2/u_window.ctx_available$_SDFF_PP0_/D, hold -24.2 ps at u_port0/u_front.port_conn[3]$_DFF_P_/D
    flat: FAIL shift slow: setup 204.4 ps at u_verdict_arb.g_port[1].u_queue.out_valid$_DFF_P_/D, hold -15.7 ps at u_port0/u_front.port_conn[3]$_DFF_P_/D
    flat: FAIL shift fast: setup 557.5 ps at u_verdict_arb.g_port[2].u_queue.in_ready$_DFF_P_/D, hold -24.2 ps at u_port0/u_front.port_conn[3]$_DFF_P_/D

Both misses lie on the ports' paths into the partitions, as with the views. The top's SPEF names the partitions'
pins, which the flat netlist holds as hierarchical pins, so the few microns of wire on each net into a partition
are left out there (STA-1647).

Sign-off
--------

The tail of the run::

    PASS  routing      6 of 6 items passed, 523 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  clocks       16 of 16 items passed, 989 s
    FAIL  slack        31 of 36 items passed, 315 s
            fail setup/func/SS: -0.006313 ns (at least 0), txp_p3_ready to u_port3/txp_ready; 4 of 15101 endpoints miss, by 0.01335 ns in all
            fail hold/func/FF: -0.023637 ns (at least 0), rx_p0_conn[3] to u_port0/rx_conn[3]; 681 of 15018 endpoints miss, by 7.928 ns in all
    FAIL  electrical   10 of 13 items passed, 313 s
            fail slew/func/SS: 22 pins over; worst load_slew12188/A 0.3552 ns (at most 0.32), u_stats0.forward$_DFF_P_/SE 0.3544 ns (at most 0.32)
            fail port_buffers: 756 ports meet logic with no buffer or pad between: rx_p0_conn[0], rx_p0_conn[1], rx_p0_conn[2], rx_p0_conn[3], rx_p0_conn[4] and 751 more
    PASS  drc          3 of 3 items passed, 2859 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pgv_port: build/signoff/pgv_port/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ecru_pgv: run once with --record, and commit it
    SIGNOFF FAIL ecru_pgv (not signed off): 24 passed; failed: parasitics, slack, electrical, levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The run's figures: 170.4 mW, 375,180 um of signal wire, 4,735 um2 of cell area in the top, 15,663 cells from
synthesis, and 1,512 endpoints under the crossing's exceptions. The DRC deck ran on 166 of the die's windows and
took 48 of the run's 50 minutes.

Causes of the misses:

- The RX pins stand right on the partitions' pins at the north edge, so their 756 nets have no wire and no port
  buffer (parasitics, electrical:port_buffers). They also take no hold buffer at the top, and miss hold at FF by
  up to 23.6 ps wherever the partitions are clocked after the top's mean. Hold on these inputs can only be mended
  inside the partition or by a buffer row between the north edge and the partitions.
- Setup on txp_ready and txd_valid into the partitions misses by 6.3 ps. The top's clock paths are about 640 ps
  long at SS and share only the first trunk stages with the spine, so the 5% derates take about 35 ps from every
  path between the levels.
- 22 pins on the scan enable tree and one repair buffer are over the 320 ps slew limit at SS.

Not checked
-----------

The partition's run under build/signoff/pgv_port was made on the same GDS, but it says FAIL on rows of its own
(mutants, a netlist simulation row since removed, and its record), so the levels check fails here. It ran before
the partition RTL dropped its unused window queue (commit 01d813a), which changes no cell. The top's figures were
recorded afterwards (``--only bench,size,design,placement,routing,power,slack,exceptions --record``, on the same
layout), so the record check fails in this run only. The bench had changed in between, and its first TX beat came
two cycles later there (10 cycles against 8).

The drop of each partition inside its own grid is not in the top's IR figure.
