ecru_pgv-route-4: gated SRAM clocks, and hold repair that mends only misses
===========================================================================

The top of route-3 (release 1.0) with the partition of pgv_port-route-6 and these changes:

* The eight statistics SRAMs are clocked through the gate in their wrappers. The tree stage takes each gate's
  clock input off the clock while the trees are built, and hangs the gate one level above the net that clocked
  the macro pin in release 1.0, with a BUFx12f beside the pin. Where the tree stage above that net takes more
  than twice the gate's delay at SS, the gate would hang on the lower net; no SRAM of this run needed that (gate
  38 to 49 ps, stage above 34 to 55 ps at SS).
* Hold repair mends only the ends that miss the margin, at every stage and in the repair on the routes, with
  the margin raised from 5 to 10 ps. In release 1.0 the global-route stage alone inserted 3,539 hold buffers for
  11 failing ends, most of them ahead of output ports that met hold by 20 to 50 ps (release-1.0-classes).
* The final stage reports the room for hold at the partitions' inputs (``final_partition_input_room.txt``).

The whole run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, whose top part took 26 minutes. Every check
passed; ``levels`` stays open only because the partition's utilization goal is open::

    SIGNOFF OPEN pgv_port (not signed off): 27 passed; open: goals; ...
    SIGNOFF OPEN ecru_pgv (not signed off): 28 passed; open: levels; ...

The own checks passed on the same layouts (reset X check, scan shift of both final netlists, withdrawn shape,
SLVT on both final layouts at 14.7% and 3.2%, SRAM clock gates, channels, floorplan, north strip), and flat timing
read::

    flat: pass func slow: setup 12.6 ps at u_port0/u_tx_csum.total[15]$_SDFFE_PP0P_/D, hold 22.9 ps at u_stats3.issue_conn[2]$_DFF_P_/SI
    flat: pass func fast: setup 231.2 ps at vrd_p0_seq[6], hold 10.2 ps at u_verdict_arb.g_port[2].u_queue.g_entry[4].value[11]$_DFF_P_/SI

Sign-off
--------

================================  ============================  ============================
figure                            route-3 (release-1.0)         route-4
================================  ============================  ============================
setup WNS, SS / TT / FF           +37.7 / +181.7 / +255.9 ps    +47.6 / +179.5 / +251.9 ps
hold WNS, FF / TT / SS            +11.3 / +19.3 / +29.3 ps      +9.2 / +17.3 / +23.7 ps
shift mode, setup SS / hold FF    +202.8 / +11.3 ps             +238.4 / +9.2 ps
clock skew / port skew            90.5 / 38.2 ps                84.8 / 32.3 ps
static IR drop                    1.36% VDD, 1.26% VSS          0.86% VDD, 0.80% VSS
power at TT, workload             170.4 mW                      105.3 mW
synthesized / placed cells        15,655 / 26,932               15,731 / 22,959
cell area                         4,211 um2                     3,889 um2
coverage (lines, branches)        100% / 99.5%                  100% / 99.5%
mutants (all, control)            26 of 30 / 19 of 20           26 of 30 / 19 of 20
flat timing, setup SS / hold FF   +10.8 / +7.5 ps               +12.6 / +10.2 ps
================================  ============================  ============================

Power
-----

From ``make power-classes`` on both levels' sign-off runs. The workload clocks the top's SRAMs in 7.4% to 8.4% of
the core clock's cycles and the partitions' in 5.7% to 7.9%.

==================================  ===================  ===================
class (mW at TT, workload)          block, release-1.0   block, route-4
==================================  ===================  ===================
SRAM clock pins                     68.61                4.98
SRAM other pins and leakage         3.17                 3.14
limits' 3 mW per SRAM               72.00                72.00
clock tree                          6.13                 5.75
registers                           10.56                10.55
combinational cells                 7.58                 7.33
port buffers                        0.71                 0.74
setup and slew repair buffers       0.32                 0.55
hold buffers                        1.32                 0.24
total                               170.39               105.27
==================================  ===================  ===================

The saving is counted on the SRAM's timing view, which charges 1.345 pJ at every edge of its clock pin and has
no idle clock state. A memory compiler's own view, which would charge less for a disabled edge, would give a
smaller saving. The 72 mW that the limits add for the 24 SRAMs stays in the figure.

Cells and hold
--------------

===============================  ================  ================
class                            route-3           route-4
===============================  ================  ================
synthesized                      15,460            15,537
clock tree                       738               560
port buffers                     2,369             2,370
setup and slew repair            3,297             3,473
hold repair, functional paths    4,717             880
hold repair, shift-only paths    351               139
all placed cells                 26,932            22,959
===============================  ================  ================

===================================  ==========  ==========
hold buffers lead to                 route-3     route-4
===================================  ==========  ==========
output ports                         2,475       1
partition input pins                 108         64
SRAM input pins                      121         409
register data pins                   772         292
register scan inputs (shift only)    351         139
other and several groups             1,241       114
all hold buffers                     5,068       1,019
===================================  ==========  ==========

The block's functional hold buffers, the top's and four times the partition's, are 880 + 4 x 1,079 = 5,196,
against 4,717 + 4 x 2,574 = 15,013 in release 1.0 (35%). No port register of the partition was given skew. At the
top the tree stage hung two reset registers on chains of four clock buffers to bring them within the port skew
bound (-29.5 and +28.2 ps from the mean before, -21.2 and -13.8 ps after); release 1.0 needed none. Neither
holds an output port's path, so no output's hold moved between the levels.
The SRAM input pins take more hold buffers than before because the repair now mends them at the pins, where
release 1.0 had padded the logic ahead of them too.

SRAM clock arrivals and the partitions' inputs
----------------------------------------------

The top's SRAM pins arrive 29 to 57 ps earlier at SS and 11 to 16 ps earlier at FF than in release 1.0 (SS
559.5 to 626.0 ps against 590.5 to 682.0 ps; FF 324.8 to 369.8 ps against 336.3 to 385.5 ps). The top tree as a
whole moved too: its mean register arrival is 615.0 ps at SS against 633.2 ps. An earlier macro clock eases the
50 ps hold at the SRAMs' inputs; the SRAMs' read paths keep the run's setup slack. The gates' enables meet setup
at SS by +161.3 to +290.8 ps.

The room for hold at the partitions' inputs on this layout is -40.5 ps for RX, -39.5 ps for the engine inputs
and -7.7 ps for the slice inputs at FF (-37.0, -38.0 and +24.4 ps at SS), against the -30, -30 and -3 ps that the
partition's flow assumed from release 1.0's layout. The top's own hold repair on the partition views covers the
difference, and flat timing, which reads the partitions' netlists, holds at +10.2 ps at FF.
