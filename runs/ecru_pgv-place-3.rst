ecru_pgv-place-3: second repair, and no chain ending on a synchronizer
======================================================================

New statistics bank RTL brought a path from a bank's forwarding compare through its 48-bit add into the sum
register, and the placement missed it::

    u_stats2.update_conn[4] -> u_stats2.sum[45]     -40.21 (VIOLATED)
    flow: placement: -40.2 ps worst slack, 3.1 ps worst hold slack, -625 ps total

The path is logic (three full adders and 20 cells, nearly all SLVT), and the first repair ran before legalization.
Other placement seeds met it (+51.5 and +43.9 ps), so this draw was an unlucky one. A second setup repair now runs
from the legal places, with 10 ps in hand, and a second legalization follows it.

The crossing check on the placed netlist also found chain 7 ending on a synchronizer's first stage::

    u_cdc.u_core_reset_sync.stage[0]: stage 1 of 2 must feed one flip-flop of its own clock and nothing else,
    and feeds scan_out[7], u_cdc.u_core_reset_sync.stage[1]

The pattern that keeps such a flop off a chain's end did not match the netlist's escaped brackets
(``stage\[0\]``). It is now a regular expression that takes both forms.

=========================  ================  ================
figure                     before            after
=========================  ================  ================
setup WNS at SS            -40.2 ps          +67.3 ps
setup TNS at SS            -625 ps           0 ps
hold WNS at SS             +3.1 ps           +3.6 ps
top cells, taps aside      21,404            21,457
standard cell area         3,775 um2         3,763 um2
crossings check            4 of 5            5 of 5
=========================  ================  ================

The structure, crossing, grid, macro and placement checks of sign-off pass on this placed netlist, run with a copy
of the configuration that points at the placed DEF. Clocks are still ideal and the partitions' views come from
their placement.
