ecru_pgv-place-1: first placement of the top
============================================

The top was synthesized from the RTL at the slow corner with the four partitions as black boxes, whose LEF and
Liberty came from the partition's placed database (``3_place``, ideal clocks, one corner a session). It was then
floorplanned in the fixed 690 x 115 um outline, given its power grid, scan-swapped, placed with timing at 941 ps,
stitched into eight chains and repaired. Timing closes at placement with ideal clocks.

Floorplan
---------

The partitions stand at x = 90.288, 239.328, 388.368 and 537.408 um with their south edges at y = 17 um, so the
channels are 6.04 um wide and the east margin is 9.59 um. The eight statistics macros stand in two rows of four in
the west region, each bank's lo macro mirrored so that both macros of a bank face the channel between them. Rows
were dropped from the channels and the east margin, so those carry routing only.

Every RX pin lies on its partition's pin at the north edge, and every TX, verdict and partition scan pin lies on the
south edge straight below its partition's pin::

    flow: pins: 756 north, 1520 south, 118 west, 0 east

Figures
-------

=========================  ================  ==========================
figure                     measured          target
=========================  ================  ==========================
setup WNS at SS            +26.0 ps          at least -47 ps
setup TNS at SS            0 ps
hold WNS at SS             +4.9 ps           ideal clocks, no tree yet
top cells, taps aside      21,111            30,000 at most
registers                  6,515
standard cell area         3,740 um2
use of the top's rows      31.8%
SLVT share                 3.1%              32% at most
=========================  ================  ==========================

Synthesis gave 15,434 cells with the partitions and macros among them. Port buffers (1,626) and repair make up
most of the rest.

Worst paths
-----------

The worst core_clk path runs from the statistics banks' read flag through a fan-out tree to the crossing's
128-bit response register. The worst paths between the clocks are the request words into the verdict arbiter's
queues, which have 180 ps to spare under their 941 ps bound::

    u_stats0.update_read -> u_cdc.response_held[103]                        26.05 (MET)
    u_cdc.held_port[1] -> u_verdict_arb.g_port[3].u_queue.in_ready          179.57 (MET)
    ahb_haddr[12] -> u_ahb.ahb_hrdata[28]                                   309.19 (MET)

At the ports, with the partitions' arcs from their placed view, rx_ready leaves 215 ps and the TX payload 202 ps.

Before and after
----------------

The first attempt put the south pins one nanometre below the die, because a 37 nm pin was centred on half its
length and rounded down. The pin centre is now rounded up. The moved pins changed the placement, which
lost 9 ps:

=========================  ================  ================
figure                     first attempt     this run
=========================  ================  ================
pins on the south edge     588 of 1,520      1,520 of 1,520
setup WNS at SS            +35.3 ps          +26.0 ps
=========================  ================  ================

The constraints and taps of the placed DEF pass the early sign-off run (lock, placement, sdc, constrained and
exceptions)::

    SIGNOFF PARTIAL ecru_pgv (not signed off): 5 passed

Not checked
-----------

All slacks are estimates: clocks are ideal, and the partitions' views are from their placement, not from a routed
layout. The clock spine, routing, static IR drop and the fast corner were not run. The RX nets join each top pin to
the partition pin under it with no top buffer, and the placer reports 524 of those pins as near the partition's
obstruction (PPL-0217); whether the router and sign-off's check of a buffer at every port accept this is open. The
RTL was the working copy at the time of the run.
