pgv_port-holdbuf-1: the partition's functional hold buffers in release 1.4
===========================================================================

Release 1.4's partition holds 1,195 functional hold buffers, against 1,035 in release 1.2's (runs pgv_port-route-9
and pgv_port-route-8). Both layouts start from the same synthesis and repair hold with the same margins and in the
same order: 10 ps on every path after the tree, then 10 ps on every path and 16 ps on the functional paths on the
global routes. The flow of route-9 (commit 241d55b) differs from release 1.2's (commit 1206a1e) in three ways. The
floorplan stage fixes 27 spare clusters, whose 54 flops join ``core_clk`` and the scan chains, the spare cells other
than the flops and their tie nets are held from every repair, and decap fill goes in after the last repair. The
constraints, the tree settings, the margins and the hold repair itself are the same in both commits.

The extra buffers were placed by the repair on the global routes, and most of them on one register-to-register link
whose two clocks release 1.4's tree pulls apart. The tree is different because its builder was given a different set
of sinks and placement, and its result changes widely with any such change.

The run
-------

Release 1.2's partition was rebuilt with ``make gds-pgv_port THREADS=4`` in a clone at commit 1206a1e with an empty
build folder. Its ``final.def`` and ``final.gds`` equal the digests of run release-1.2 (``23c395b8...`` and
``4f3b0979...``), so the rebuild is release 1.2's layout. Release 1.4's databases were read from the build folder
and not rewritten.

The hold buffers of both flows were counted in every stage netlist with ``scripts/cell_classes.py --hold-paths``, which
``make cell-classes`` uses for the final netlist. To see what each repair added and which ends it served, the clock
tree and route stages of both commits were run again in a scratch folder from copies of the placed databases, with
each repair call wrapped so that it listed the hold ends under 30 ps at both corners before the call and the worst
hold path through each new buffer after it. Both reruns wrote stage netlists and DEF byte for byte equal to the
originals, so the trace shows the released runs. The trace scripts were not kept.

Hold buffers by stage
---------------------

Hold buffers in each stage database. "All" counts every hold buffer, "functional" leaves out those whose every path
ends at a scan input, as ``make cell-classes`` does.

===========================  ===========  =======  ==============  =========  =======  ==============  =========
stage                        database     1.2 all  1.2 functional  1.2 shift  1.4 all  1.4 functional  1.4 shift
===========================  ===========  =======  ==============  =========  =======  ==============  =========
floorplan                    1_floorplan  0        0               0          0        0               0
global placement             2_gpl        0        0               0          0        0               0
placement                    3_place      0        0               0          0        0               0
clock tree and its repair    4_cts        965      856             109        887      794             93
global route and its repair  5_1_groute   1,159    1,035           124        1,295    1,195           100
detailed route               5_route      1,159    1,035           124        1,295    1,195           100
final                        final        1,159    1,035           124        1,295    1,195           100
===========================  ===========  =======  ==============  =========  =======  ==============  =========

The 887 and 1,295 of release 1.4's stage figures count the shift-only buffers too (93 and 100). The 1,195 of
route-9 and the README count the functional ones only. Nothing after the global routes adds or removes a hold
buffer, and the decap fill, which comes after the last repair, takes no part.

Hold buffers added by each repair call, from the trace:

=============================================  ===========  ===========
repair call                                    release 1.2  release 1.4
=============================================  ===========  ===========
tree, setup repair (its hold step)             45           38
tree, hold to 10 ps                            920          849
global routes, setup repair (its hold step)    20           47
global routes, hold to 10 ps                   19           47
global routes, hold to 16 ps, functional       155          314
=============================================  ===========  ===========

The tree stage placed 62 fewer functional buffers in release 1.4 (794 against 856) and the global routes 222 more
(401 against 179), so the stage that added the extra buffers is the repair on the global routes, above all its
16 ps pass on the functional paths.

Paths served
------------

Functional hold buffers by the worst hold path through each one when its repair call ended, grouped by start and
end. The slice inputs are ``cfg_*``, ``stat_ready`` and ``core_rst_n``, the engine inputs ``txd_*``, ``txp_ready``
and ``vrd_ready``.

==================================  ==========  ==========  ==========  ==========  ==========
path                                1.2 tree    1.2 routes  1.4 tree    1.4 routes  change
==================================  ==========  ==========  ==========  ==========  ==========
RX inputs to register D             376         2           377         6           +4
engine inputs to register D         150         13          159         28          +15
slice inputs to SRAM inputs         215         39          183         75          +36
registers to SRAM ``wd_in``         107         0           66          19          +19
registers to register D             7           125         7           272         +147
other (clock gate enable, slice D)  1           0           2           1           +1
all functional                      856         179         794         401         +222
==================================  ==========  ==========  ==========  ==========  ==========

No functional buffer serves a spare flop, whose D pin is tied. Three shift-only buffers of release 1.4's tree stage
sit on scan links into or out of spare flops. Almost all functional buffers of both releases sit between the macro
columns, and the 122 buffers of the link below stand at 63 to 105 um east and 84 to 94 um north, beside the
``u_front`` banks under the RX pins.

Hold ends before each repair, over both corners (all of them at FF but for the RX inputs, which miss at both):

===========================  =========  =========  ==========  ==========
ends under 10 / 16 ps        1.2 tree   1.4 tree   1.2 routes  1.4 routes
===========================  =========  =========  ==========  ==========
RX inputs to register D      189 / 189  189 / 189  0 / 2       10 / 84
engine inputs to register D  155 / 157  157 / 163  0 / 12      17 / 92
slice inputs to SRAM inputs  142 / 165  137 / 151  8 / 19      24 / 65
registers to SRAM inputs     96 / 97    56 / 77    0 / 0       0 / 18
registers to register D      4 / 78     8 / 213    5 / 124     29 / 272
other                        4 / 10     0 / 3      0 / 3       2 / 5
all                          590 / 696  547 / 796  13 / 160    82 / 536
===========================  =========  =========  ==========  ==========

"Tree" is the state after the tree was built and before any repair. "Routes" is the state on the global routes
before their repair, with the tree stage's buffers in.

The link that took the buffers
------------------------------

Of the 147 more buffers on register-to-register paths, 122 serve the 128-bit link from ``u_front.ver_data`` to
``u_front.g_delay[0].data_q``, which took none in release 1.2. The register-to-register links that changed most,
at FF before the repair on the global routes, as medians. Skew is the capture clock less the launch clock, and the
pessimism returned is that of the clock path both share.

===================================================  ===========  ====================  ====================
link                                                 buffers on   slack, skew,          slack, skew,
                                                     the routes   pessimism, rel. 1.2   pessimism, rel. 1.4
===================================================  ===========  ====================  ====================
``u_front.ver_data`` to ``g_delay[0].data_q``        0 / 122      22.8, 21.7, 11.7 ps   12.4, 29.6, 10.3 ps
``u_front.stage1_data`` to ``ver_data``              81 / 86      14.9, 28.9, 11.7 ps   14.4, 22.6, 5.6 ps
``u_front.gen_key`` to ``u_gen_lanes`` keys          10 / 19      17.1, 27.2, 11.1 ps   11.6, 34.1, 12.9 ps
``u_front.g_delay`` to the next delay stage          6 / 16       19.3, 24.5, 11.7 ps   15.8, 27.8, 13.3 ps
``u_front.ver_key`` to ``u_ver_lanes`` keys          10 / 0       14.7, 24.8, 5.9 ps    26.9, 23.4, 13.3 ps
===================================================  ===========  ====================  ====================

The data path of the first link is a flop's QN, one inverter and the next flop's D, 7.2 ps in release 1.2 and
6.6 ps in release 1.4, so the loss is all clock. After the tree stage its slack was 21.7 ps (median) in release
1.2, out of reach of both margins, and 13.6 ps in release 1.4, inside the window from 10 to 16 ps that the tree
stage leaves by design and the route stage closes. Both banks hang under clock gates of their own. The worst path
of bit 46 on the global routes at FF, before their repair, with the clock paths in part:

Release 1.2::

   71.51 ^ clkbuf_leaf_2_core_clk/Y (BUFx16f_ASAP7_75t_R)
   92.75 ^ u_front.u_ver_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  143.58 ^ u_front.ver_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  191.25 v u_front.g_delay[0].data_q[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  104.85 ^ clkbuf_leaf_21_core_clk/Y (BUFx6f_ASAP7_75t_R)
  117.92 ^ u_front.g_delay[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  166.02 ^ u_front.g_delay[0].data_q[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           23.85   slack (MET)

Release 1.4::

   84.56 ^ clkbuf_leaf_6_core_clk/Y (BUFx6f_ASAP7_75t_R)
   95.48 ^ u_front.u_ver_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  145.68 ^ u_front.ver_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  191.54 v u_front.g_delay[0].data_q[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  103.73 ^ clkbuf_leaf_5_core_clk/Y (BUFx16f_ASAP7_75t_R)
  130.39 ^ u_front.g_delay[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  178.64 ^ u_front.g_delay[0].data_q[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            7.68   slack (MET)

In release 1.4 the delay stage's gate hangs from a leaf buffer with eight loads and takes 26.7 ps where it took
13.1 ps, so the capture clock comes 33.0 ps after the launch clock against 22.4 ps, and the library hold time grows
from 5.1 to 7.5 ps with the slower edge.

Why the tree changed
--------------------

The tree builder ran with the same settings on both placements. On release 1.2's it made 444 buffers with 348
leaves, on release 1.4's 295 buffers with 221 leaves of up to 64 sinks, and a latency about 19 ps longer. The
builder was run again on release 1.4's placed database with the sink set changed, and read up to the tree only:

=========================================  =======  ======  ==================
sinks on ``core_clk``                      buffers  leaves  builder's latency
=========================================  =======  ======  ==================
as in route-9, 5,587 with the spare flops  295      221     296 to 306 ps
the 54 spare flops taken off               421      335     275 to 283 ps
54 other flops taken off, first set        436      337     276 to 289 ps
54 other flops taken off, second set       483      366     283 to 293 ps
one other flop taken off                   312      252     278 to 302 ps
another flop taken off                     426      333     334 to 354 ps
=========================================  =======  ======  ==================

The spare clusters changed the tree's input, by 54 sinks and by the placement built around them, but nothing in
the spare flops themselves shapes the tree, since taking off 54 other flops, or one, moves it as far. The hold buffer count follows from which tree comes out. The spare flops add no functional hold path,
the margins and the repair order are unchanged, and the fill comes after the last repair.

Some port inputs lost slack too. Between the tree stage's placement estimate and the global routes, the slack of
the RX and engine inputs into registers moved by -5.5 and -5.1 ps (medians) in release 1.4 against +2.8 and
+3.7 ps in release 1.2, while the capturing clocks moved 4 to 6 ps later in both. That cost 56 more buffers on
the port inputs at the route stage, and was not traced further.

Fix
---

The partition's layout does not change in release 1.5.1. For the next layout release, the tree can be chosen by
its hold cost. Release 1.4's flow was run again from its placed database through the repair on the global routes
with the tree's leaves bounded to 32 and to 24 sinks (``-sink_clustering_size``). The count of functional hold ends
under 16 ps at FF right after the tree, before any repair, ranks the four trees as their final counts:

====================================  ====================  =====================  ===================
tree                                  ends under 16 ps      functional hold        setup on the routes
                                      at FF after the tree  buffers, routes        after the repair
====================================  ====================  =====================  ===================
release 1.4, leaves of 32 sinks       616                   939                    +0.4 ps
release 1.2 (route-8)                 696                   1,035                  +4.5 ps
release 1.4 (route-9), up to 64       796                   1,195                  +4.9 ps
release 1.4, leaves of 24 sinks       980                   1,547                  +4.0 ps
====================================  ====================  =====================  ===================

The tree stage should therefore build the tree at a few leaf sizes, keep the one that leaves the fewest functional
ends under the route's 16 ps margin, and check setup after its repair. A bound of 32 sinks alone is no fix, since
the count swings with any change of the sinks.

Not checked
-----------

* The trees with 32 and 24 sinks were taken through the repair on the global routes only. They were not routed in
  detail or signed off, and setup on their global routes was +0.4 ps with 32 sinks, against +4.9 ps in route-9.
* The trees with changed sinks were read only up to the tree, without a repair or a hold count.
* Why the builder hung the delay stage's clock gate from another leaf in release 1.4 was not traced.
* The port inputs' change of slack between the placement estimate and the global routes (-5 ps against +3 ps) was
  measured and not traced to its cause.
* The path given for each buffer is its worst hold path when its repair call ended. A buffer ahead of several ends
  is counted once, on that path.
* The sign-off hold figures were not run again. Both layouts sign off above 7.5 ps at FF (route-8 and route-9).
