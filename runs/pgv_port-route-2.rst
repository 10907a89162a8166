pgv_port-route-2: the routed partition at commit fccc184, signed off open
==========================================================================

The partition RTL of commit fccc184 (the RX header held in the port registers, and the AHB slave reset on its pin
at the top) was built from synthesis to GDS with ``make gds-pgv_port`` and signed off whole. The flow is the one of
pgv_port-route-1, with the global router's congestion tables printed and the picture drawn with its wires. The
verdict is SIGNOFF OPEN: every check passes except the netlist simulation, which is listed in signoff/pending.

Cause and fix
-------------

The previous run failed the bench, coverage and mutant checks on the top's AHB slave, which answered an ID read in
the first cycle after a fabric reset with 0. The slave now takes the fabric reset from its pin, and the three checks
pass, so their rows were taken out of signoff/pending. A first run at this commit failed only on those three stale
rows, and the run recorded here followed it with the rows removed and nothing else changed.

The netlist simulation still stops at 1078 ns, before the reset has reached the partitions, on a TX payload beat of
port 0 or port 3, whichever the random start values give. The RTL bench started from random register values
(``+verilator+rand+reset+2``, seed 1) stops at the same point, and with zeros it passes, so the fault lies in how the
bench and the reset path behave at power-up, not in the netlists. The partition drives its handshake outputs low
only while its reset input is low, and for the first cycles that input comes from registers of the top's reset
pipeline whose start value is not yet known.

Figures
-------

==================================  ==============  ==============
figure                              route-1         route-2
==================================  ==============  ==============
registers                           6,197           6,081
cells (no taps or fill)             31,142          30,981
cell area                           4,927 um2       4,875 um2
utilization of the core             57.8%           57.4%
setup WNS, func, SS                 +22.0 ps        +23.6 ps
setup WNS, func, FF                 +95.8 ps        +96.2 ps
hold WNS, func, FF                  +6.6 ps         +5.8 ps
hold WNS, func, SS                  +17.8 ps        +13.2 ps
clock skew                          35.1 ps         31.2 ps
farthest port register from mean    25.0 ps         22.3 ps
clock slew at TT                    35.7 ps         35.4 ps
DRC and router violations           0 and 0         0 and 0
static IR drop                      0.17%           0.17%
power                               30.7 mW         30.3 mW
verdict                             FAIL            OPEN
==================================  ==============  ==============

The global route had no overflow and used 22.6% of the derated tracks (M3 the most, at 34.4%). After repair on
the global routes the flow read +9.5 ps of setup slack and +5.0 ps of hold slack, and +13.1 ps and +4.4 ps on the
extracted wires of the final database. Hold repair added 2,718 buffers after the tree and 535 at the global route.

The tail of the run::

    OPEN  gatesim      0 of 10 items passed, 630 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  drc          3 of 3 items passed, 661 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN pgv_port (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst setup path runs between the verifier lanes' stages and the worst hold path between two window contexts::

    Endpoint: u_ver_lanes.g_stage[2].words_q[146]$_DFF_P_       0.0236   slack (MET)   (SS)
    Endpoint: u_window.g_context[3].csum[1]$_DFF_P_             0.0058   slack (MET)   (FF)

Not checked
-----------

As before, the run was made on a copy of the commit, since the RTL in the working tree was being changed. The
abstract views were written from this routed database at SS, TT and FF with propagated clocks, but the top was not
built against them and flat timing was not run. The DRC deck ran on 36 of the die's 150 windows.
