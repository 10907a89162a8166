pgv_port-area-1: partition area brought to the specification's utilization
===========================================================================

The first placements of the partition (pgv_port-place-1, pgv_port-pdn-1) filled 59.5% of the core against the
specification's 53%, in an outline that can't grow. Flops made more than half of the 5,155 um2 of standard cells, so
register bits that the function does not need were taken out of the RTL, one change at a time, each placed with
``make place-pgv_port`` at the slow corner. Function, port behaviour and the 8-cycle RX latency are unchanged, and
every unit test and bench run passed after each step.

=======  =======================================================================  =========  ========  ===========  ======
commit   change                                                                   registers  area um2  utilization  WNS ps
=======  =======================================================================  =========  ========  ===========  ======
e4996f8  start                                                                    7,675      5,176     59.6%        +39.5
570785d  one key pipeline per direction instead of one per lane                   6,765      4,806     56.9%        +48.8
447a47a  verdicts and write-backs read straight from the window contexts          6,197      4,587     55.3%        +42.4
7acded2  RX header held in the port registers; beat index counted at the compare  6,081      4,542     54.9%        +41.6
06fd02e  TX payload from the lanes straight into one port register                5,702      4,384     53.7%        +37.9
a1bb4d1  configuration requests applied from the ports, no holding copy           5,630      4,366     53.6%        +39.8
b52b799  verdict and statistics record offered together from one pointer          5,616      4,324     53.3%        +45.1
89c4416  verifying lanes given two block numbers instead of five word indices     5,533      4,290     53.0%        +39.2
b229505  RX key register clocked only on a first beat                             5,533      4,277     52.9%        +42.7
=======  =======================================================================  =========  ========  ===========  ======

The final placement has 26,078 cells, setup WNS +42.7 ps at SS and an SLVT share of 18.8%. The margin under 53% is
about 10 um2 at placement. The clock tree and hold repair add cells after placement, which this table does not
count; the routed figures are in the route records.

Not checked here: the clock tree, routing and the fast corner on the final RTL.
