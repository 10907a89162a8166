ecru_pgv-place-2: RX pins inside the partitions' pins
======================================================

The top's RX pins share the die's north edge with the partitions' RX pins, so each one is placed right on its
partition pin and the net has no wire. A small routing trial with the partition's abstract showed that this only
works when the top pin lies wholly inside the partition pin.

Cause
-----

The partition's pins on M3 are 37 nm long. A top pin of the same length, centred by rounding, reached 1 nm below
the partition pin into the partition's obstruction, and the router marked it as a short::

    violation type: Short
        srcs: net:rx_first inst:u_port0
        bbox = (64.5840, 119.9620) - (64.6020, 120.0000) on Layer M3

Fix
---

North pins now take the partition pin's length rounded down to an even number of database units (36 nm) and end at
the die edge, so they lie inside the partition pin. South pins take it rounded up (38 nm) and start at the die edge,
so they lie inside the die. In the same trial the router then left no violation, with no wire on the RX nets::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9905] check_wiring: 0 faults.

The 36 nm north pins are below the M3 minimum area (PPL-9302 on 524 pins). They overlap the partition's own pin,
which meets it.

=========================  ================  ================
figure                     place-1           place-2
=========================  ================  ================
router shorts at RX pins   2 of 2 in trial   0 of 2 in trial
setup WNS at SS            +26.0 ps          +63.8 ps
setup TNS at SS            0 ps              0 ps
hold WNS at SS             +4.9 ps           +4.5 ps
top cells, taps aside      21,111            21,011
standard cell area         3,740 um2         3,732 um2
=========================  ================  ================

The slack moved with the pins, since global placement starts from them. The worst core_clk path is now the
statistics bank's forwarding compare and 48-bit add (``u_stats0.sum_conn[5]`` to ``u_stats0.sum[45]``, 63.8 ps).

Not checked
-----------

The trial routed three nets of one partition, not the top. Clocks are still ideal and the partitions' views come
from their placement.
