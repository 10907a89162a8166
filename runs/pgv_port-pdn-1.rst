pgv_port-pdn-1: M5 straps at 1.35 um for the partition's 1% drop
==================================================================

The partition's static drop is limited to 1.0% per rail. A drop estimate on the placed partition, with the grid
copied from the platform's (M5 and M6 straps at 5.4 um), read 3.8% on VSS and 3.6% on VDD. The estimate takes the
slow corner, 0.2 activity on every input and the feed points where the top's M7 straps (5.4 um pitch) cross the
partition's M6 pins. It gave 96 mW for the partition, 12 mW of it in the macros.

Cause
-----

Feeding every M6 strap along its whole length still left 3.7%, so the drop lies below M6. The currents showed
it: each M5 strap and each of the 468 M5 to M6 via arrays of a net carried up to 1.4 mA and 2.2 mA, and the cells
in the densest part (the TX lanes at x = 100 um, y = 20 um) hang on 0.018 um rails between via stacks 5.4 um
apart. Halving the M5 pitch halved the drop (1.9%), so the rails and the M2 to M5 stacks dominate, not M6.

Fix
---

The M5 straps now stand at 1.35 um (width 0.12 um, the smallest that the grid generator allows on M5), and the M6
straps stay at 5.4 um. The same netlist was placed with both grids.

===============================  ==============  ==============
figure                           M5 at 5.4 um    M5 at 1.35 um
===============================  ==============  ==============
drop estimate, VDD               3.64%           1.18%
drop estimate, VSS               3.82%           1.19%
drop, fed along every M6 strap   3.71%           1.05%
setup WNS at SS                  +28.6 ps        +30.0 ps
hold WNS at SS, ideal clocks     +14.4 ps        +14.4 ps
global routing, M2 to M6         no overflow     1 edge over by 1 track, free tracks beside it
===============================  ==============  ==============

The straps take 23% of the M5 tracks. The estimate is pessimistic in its activity, and sign-off will judge the
drop at the typical corner with the testbench's workload and 3 mW for each macro. The feed points are written to
signoff/pgv_port.sources.toml by ``make feed-points-pgv_port``.

The RTL had changed since pgv_port-place-2 (29,446 cells, 5,161 um2, utilization 59.5%), so only the two columns
above compare. A clean checkout with the partition RTL committed (b839921) gave the same netlist and figures:
7,677 registers, 3,295 of them in ``u_window``, 2,241 in ``u_front`` and 226 in each mixer lane. Its worst
endpoints are still the mixer lanes and the front end's generator block, all met::

    u_ver_lane4.g_stage[1].word_q[29]$_DFF_P_/D   870.45  840.44   30.02 (MET)
    u_ver_lane0.g_stage[0].word_q[29]$_DFF_P_/D   870.61  840.56   30.05 (MET)
    u_gen_lane1.g_stage[1].word_q[18]$_DFF_P_/D   871.41  841.30   30.10 (MET)
    u_front.gen_block[27]$_DFF_P_/D               884.20  852.92   31.28 (MET)

Not checked
-----------

Detailed routing with the denser straps, and the drop at the typical corner with real activity.
