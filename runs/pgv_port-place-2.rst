pgv_port-place-2: RVT port buffers and a named scan enable tree
================================================================

The first placement put 692 SLVT buffers on the ports, which the port budgets do not need, and left the scan
enable's tree to chance: its net is constant in the functional constraints, so repair may keep all its loads on
the port. The port buffers are now BUFx3 in RVT, and the repair is told to buffer nets under case analysis.

=========================  ================  ================
figure                     place-1           place-2
=========================  ================  ================
setup WNS at SS            +43.0 ps          +45.3 ps
placed cells               30,148            30,186
standard cell area         5,393 um2         5,394 um2
SLVT share                 11.7%             11.0%
utilization                61.2%             61.2%
=========================  ================  ================

The scan enable now reaches its 8,312 flops and 75 clock gates through a buffer tree, and the largest remaining
fan-outs (up to 197) are the gated clock nets that wait for the clock tree. The worst endpoints are still the
mixer lanes' word registers and the front end's verifier index, all with more than 45 ps in hand::

    u_gen_lane1.g_stage[2].word_q[14]$_DFF_P_/D   870.84  824.52   46.32 (MET)
    u_ver_lane1.g_stage[2].word_q[27]$_DFF_P_/D   870.44  820.60   49.84 (MET)
    u_front.ver_index[118]$_DFF_P_/D              879.96  828.78   51.19 (MET)

Hold at the slow corner with ideal clocks is 16.1 ps, on scan inputs (``SI``) next to their chain neighbours.
The clock tree, the fast corner and routing were not run.
