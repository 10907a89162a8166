pgv_port-place-1: first placement of the partition RTL
=======================================================

The partition was synthesized from the RTL at the slow corner (941 ps, 5% derate, 28 ps setup uncertainty),
floorplanned in the 143 x 98 um outline, scan-swapped, placed with timing, stitched into 16 chains and repaired.
Timing closes at placement with ideal clocks, but the cells fill more of the core than the specification's 53%.

Figures
-------

=========================  ================  ==========================
figure                     measured          target
=========================  ================  ==========================
setup WNS at SS            +43.0 ps          at least -47 ps
setup TNS at SS            0 ps
placed cells               30,148            54,000 at most
registers                  8,312
standard cell area         5,393 um2         about 4,600 um2
utilization of the core    61.2%             53%
SLVT share                 11.7%             32% at most
=========================  ================  ==========================

Synthesis gave 28,264 cells and 4,625 um2 of standard cells. The scan swap adds 0.073 um2 to each of the 8,312
flops (607 um2), and port buffers and repair add the rest.

Worst paths
-----------

The ten worst endpoints are all in the mixer lanes, from a key register of one stage to the word register of the
next, through two 32-bit additions. None is a long path of the RTL that needs a fix::

    u_gen_lane1.g_stage[2].word_q[14]$_DFF_P_/D   870.84  827.86   42.98 (MET)
    u_gen_lane1.g_stage[2].word_q[15]$_DFF_P_/D   870.43  824.93   45.50 (MET)
    u_ver_lane4.g_stage[0].word_q[29]$_DFF_P_/D   870.60  821.28   49.32 (MET)
    u_gen_lane0.g_stage[2].word_q[31]$_DFF_P_/D   870.49  818.64   51.85 (MET)

Utilization
-----------

The registers decide the area. Of 5,393 um2, 3,030 um2 are scan flops: 3,719 in ``u_window`` (the eight contexts),
2,452 in ``u_front`` (the RX delay line and queues) and about 226 in each mixer lane. The outline cannot grow, so
the miss can only be closed in the RTL, by fewer register bits in the window contexts or the front end. It is
listed in signoff/pending as ``check_floorplan_utilization``.

Not checked
-----------

Hold, the clock tree, routing and the fast corner were not run. The RTL was the working copy at the time of the
run.
