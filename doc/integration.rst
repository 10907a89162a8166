==============================
Ecru-PGV integration notes
==============================

Ecru-PGV (``ecru_pgv``) is a hardened block of 690 x 115 um that generates and verifies TCP payload for four 100GbE ports. It holds four copies of the ``pgv_port`` partition (143 x 98.82 um each, one per port) in a row, with the AHB-Lite slave, the clock crossing, the reset synchronizers and the statistics banks in a 90 um region at the west end. It runs ``core_clk`` at 941 ps (1.0625 GHz) and ``fabric_clk`` at 2.0 ns. Release 1.5.1 is the current release. It signs off release 1.5, a metal-only ECO on release 1.4, with the same layouts, and adds the ``shift`` mode's timing views. These notes give you what the chip needs to place, connect, clock, power and test it. The function and the ports' protocols are in the Ecru-PGV specification and the Ecru-PGV interface specification.

Release 1.2 gives the partition a larger core, 364 rows of 2,638 sites inside a 0.27 um margin in place of release 1.1's 354 rows of 2,608 sites inside 1.08 um, so the partition's outline grew at its south edge from 143 x 98 um to 143 x 98.82 um. The block's pins did not move, and release 1.2 keeps release 1.1's pin map (section Pin map). The partition's flow now also repairs hold on the scan links to 10 ps on the global routes, while functional paths keep 16 ps. The RTL is unchanged since release 1.1, so each SRAM's clock is still gated in its wrapper (section Memories).

Release 1.3 adds the ``STATS_CLEAR`` read, which returns a counter and clears it (interface specification, section Register map), by an ECO on release 1.2's routed top. The partitions, the block's pins and outline, the clocks, budgets and scan ports are those of release 1.2. The ECO adds 1,195 cells in the west region and the south strip, among them 96 flops of the alias's holding register with a clock gate and tree of their own, and 12 clear flops in the statistics banks, all in the top's scan chains. It gives ``scan_in[4]`` and ``scan_in[5]`` a BUFx2 port buffer again, where release 1.2's repair had left inverters of 28 to 30 fF.

Release 1.4 takes release 1.3's read-and-clear into the source, so the top is synthesized with it and the flow has no ECO stage. Both levels are laid out again from the merged source, with clusters of spare cells for metal-only ECOs and decap cells in the free sites (section Spare cells and decap). The top's own flow now keeps every port buffer and port net from its repairs, the scan ports' included, so the scan inputs keep their port buffers without an ECO. The outline, the block's pins, the constraints and the scan ports are those of release 1.3, and release 1.3 can still be built from its own commit.

Release 1.5 refuses writes, and reads of ``STATS_CLEAR``, to user transfers (``ahb_hprot[1]`` low), records each refusal in ``STATUS.denied`` and reads 1 in ``STATUS.revision`` (section Bus masters and software). It is made by a metal-only ECO on release 1.4's routed top, which rewires 17 spare cells of the west region and reroutes 32 nets on M2 to M5 (section Metal-only ECOs). No cell is added, removed, resized or moved, and only the eight masks from V1 to M5 change. The partition with its layout and views, the block's pins, outline and placement, the base layers, the clock tree, the clocks, the budgets and the scan chains are release 1.4's. The released RTL of release 1.4 stays as it is, and release 1.5's change is applied to a copy of it in the build folder (Ecru-PGV specification, section Release 1.5).

The figures in these notes come from run ecru_pgv_eco-4 for the top, which is the ECO'd top of release 1.5 (``build/ecru_pgv_eco``), and from run pgv_port-route-9 for the partition, unless a figure names another run. The ECO'd top's sign-off timing, with release 1.4's partition views, has setup +46.5 ps at SS and hold +7.8 ps at FF. Its sign-off power is 106.1 mW at TT on the workload and its static drop 0.86% on VDD and 0.77% on VSS, as in release 1.4. Figures that these notes do not give for the ECO'd top are release 1.4's and name its top's run, ecru_pgv-route-7. Release 1.4's release run (release-1.4, byte for byte the layouts of pgv_port-route-9 and ecru_pgv-route-7) ended SIGNOFF PASS at both levels under sign-off's release bars, the partition with setup +19.0 ps at SS and hold +7.6 ps at FF and a utilization of 52.3% with its spare cells (53% allowed), the top with +43.9 ps and +7.8 ps. Paragraphs that quote an earlier release's figure name its run.

Run release-1.5.1 (a fresh clone at commit 052c26b, ``make signoff`` with the release bars and ``make handoff``) rebuilt release 1.4's layouts and the ECO'd top to their committed digests, the ECO'd top byte for byte as ecru_pgv_eco-4 and run release-1.5. The partition, release 1.4's top and the ECO'd top ended SIGNOFF PASS with nothing open. The ECO'd top's frozen table excepts the 32 changed nets, because sign-off counts each new first via on a cell pin as an M1 change, and the mask comparison finds the M1 mask unchanged. Every own check passed, and every timed port read back within 4.4 ps in both modes. Run release-1.5, on the same layouts without the except list, had failed that M1 item.

The tables of pins, supply straps, clock arrivals, scan chains and macros below are printed by ``make integration-figures`` from the final layouts. Each table names the runs that it was read from. A release run prints them again with the same command, and its tables replace these as they stand.

Outline and layers
==================

The outline runs from (0, 0) to (690, 115) um. The north long edge faces the MAC/parser, which abuts the block, the south long edge faces the packet engine, and the west edge faces the fabric and the clock and reset sources. The east edge has no pins. In the final DEF of ecru_pgv_eco-4 the partitions stand at x = 90.3, 239.3, 388.4 and 537.4 um, as in every release since 1.1, with 6.04 um between them. Their north edges stay 1.87 um below the block's, and because the partition's outline grew at its south edge, their south edges are at y = 14.31 um, where release 1.1 had 15.12 um.

Signals are routed on M2 to M7 and pinned on M3 to M6. The LEF view obstructs M1 to M7 over the whole outline. The supply mesh covers the outline on M8 and M9, and its straps are the block's VDD and VSS pins, so chip wiring on those layers must keep the kit's spacing to them.

Pin map
=======

RX pins stand on the north edge straight above the partition pins that they feed, and TX, verdict and partition scan pins stand on the south edge straight below theirs, so each port's pins lie within its partition's span. The AHB-Lite pins enter the west edge between the two rows of statistics macros, and the clocks, resets and the top's scan pins enter it below them. Positions are in um along the edge, from the west end for the long edges and from the south end for the west edge.

Releases 1.2 to 1.5 keep release 1.1's pin map, because the block's pins did not move. Both levels place their pins from maps written from release 1.1's final layouts. The pin map check finds every pin where the maps put it, 2,394 on the ECO'd top of ecru_pgv_eco-4 (``make check-pin-map-eco``) and 694 in pgv_port-route-9 (``make check-pin-map``).

.. Generated by make integration-figures: signal pins

Signal pins by edge and layer, from the final DEF of ecru_pgv_eco-4:

=====  ======================================  ===================  ====  ==  ===  ==  =====
edge   pins                                    along the edge (um)  M3    M4  M5   M6  count
=====  ======================================  ===================  ====  ==  ===  ==  =====
north  ``rx_p0_*``                             141.2 to 201.7       112       77       189
north  ``rx_p1_*``                             290.2 to 350.7       112       77       189
north  ``rx_p2_*``                             439.3 to 499.7       112       77       189
north  ``rx_p3_*``                             588.3 to 648.8       112       77       189
south  ``scan_p0_*``                           111.3 to 209.1       24        8        32
south  ``scan_p1_*``                           260.4 to 358.2       24        8        32
south  ``scan_p2_*``                           409.4 to 507.2       24        8        32
south  ``scan_p3_*``                           558.4 to 656.3       24        8        32
south  ``txd_p0_*``                            140.3 to 197.1       31        27       58
south  ``txd_p1_*``                            289.4 to 346.1       31        27       58
south  ``txd_p2_*``                            438.4 to 495.2       31        27       58
south  ``txd_p3_*``                            587.4 to 644.2       31        27       58
south  ``txp_p0_*``                            148.9 to 176.1       97        67       164
south  ``txp_p1_*``                            297.9 to 325.2       97        67       164
south  ``txp_p2_*``                            446.9 to 474.2       97        67       164
south  ``txp_p3_*``                            596.0 to 623.2       97        67       164
south  ``vrd_p0_*``                            135.6 to 165.8       79        47       126
south  ``vrd_p1_*``                            284.7 to 314.9       79        47       126
south  ``vrd_p2_*``                            433.7 to 463.9       79        47       126
south  ``vrd_p3_*``                            582.7 to 612.9       79        47       126
west   ``ahb_*``                               59.1 to 70.2               57       40  97
west   clocks and resets                       11.9 to 13.1               2        2   4
west   ``scan_en``, ``scan_in``, ``scan_out``  1.0 to 13.0                11       6   17
all                                                                 1372  70  904  48  2394
=====  ======================================  ===================  ====  ==  ===  ==  =====

Hand-off views
==============

The views are built by ``make handoff`` into ``build/handoff/``. From release 1.5 they are written from the ECO'd top in ``build/ecru_pgv_eco`` and release 1.4's partition. ``HANDOFF_TOP=build/ecru_pgv/5_final`` points the target at release 1.4's final top instead.

================  ==========================================================================
view              contents
================  ==========================================================================
GDS               the layout of the block with its partitions
LEF               the outline, the pins and the obstructions
Liberty           one timing abstract per mode and corner (``func`` and ``shift`` at SS, TT and FF), each
                  with boundary constraints of its mode and corner
netlists          the routed netlists
SPEF              the extracted wires
SDC               one file per mode (``func`` and ``shift``)
================  ==========================================================================

======  ==============  ======================================
corner  supply, temp.   signed off for
======  ==============  ======================================
SS      0.63 V, 100 C   setup
TT      0.70 V, 25 C    typical timing, power and clock slew
FF      0.77 V, 0 C     hold
======  ==============  ======================================

In the block's GDS the SRAMs are empty cells, so their layouts must come from the chip's own merge. ASAP7 has one set of RC rules, so the wires are the same at every corner and only the cells differ. Each Liberty view times the ports against ``core_clk`` and ``fabric_clk``. It leaves out every path that starts and ends inside the block: the paths between registers, the paths into and out of the SRAMs, and the crossing between the two clocks, which the block's constraints bound to one ``core_clk`` period without clock latency. Those paths have positive slack in the ECO'd top's sign-off timing (setup +46.5 ps at SS, hold +7.8 ps at FF, run ecru_pgv_eco-4) and in flat timing across both levels on the final netlists of ecru_pgv_eco-4 and pgv_port-route-9 (setup +12.0 ps at SS, hold +7.8 ps at FF, ``make flat-timing-ecru_pgv_eco``). Take the block's power and supply drop from the section Power, not from the views.

``make handoff`` reads every view back once. The timing check links the LEF and each corner's Liberty view with the boundary constraints of the same corner and compares every port's setup and hold slack with flat timing of the same port. It allows 6 ps between them, because the view hangs your driver on a lumped pin capacitance where flat timing sees the wire behind the pin, and its tables are interpolated between their points. A view written without the block's derates moved input slacks by 18 to 50 ps at SS, so 6 ps still tells a sound view from a faulty one. The instance check compares both netlists with the GDS master by master, and the SPEF check finds every net of two or more pins annotated with all of its pins. The views' own notes (``build/handoff/README.rst``) say how to read them in static timing.

On the layouts of ecru_pgv_eco-4 and pgv_port-route-9, 2,384 of the block's 2,392 ports are timed, and each reads back within 6 ps in ``func`` and in ``shift`` at SS, TT and FF. The worst setup difference is 4.4 ps (``ahb_hrdata[31]`` at TT) and the worst hold difference 4.0 ps (``ahb_hwdata[30]`` at TT), the same in both modes. Eight inputs have a budget but no timing in either mode, and they are listed with their reasons in ``flow/handoff/unconstrained.txt``: ``scan_en`` is held by case analysis (section Scan), and ``ahb_hburst[2:0]``, ``ahb_hprot[3:2]``, ``ahb_hprot[0]`` and ``ahb_htrans[0]`` are ignored by the AHB slave. The read-back fails on any other port that neither side times. ``ahb_hprot[1]``, which releases up to 1.4 left unread, is now timed like the other AHB-Lite inputs. Its port buffer is cluster 29's spare BUF at (3.83, 57.78) um, which leaves about 16 um of wire between the pin at (0, 70.0) um and the buffer. The view lumps that wire on your driver, yet the port reads back 2.5 to 3.0 ps off flat timing in setup and 3.2 to 3.7 ps in hold. The per-port figures are in ``build/handoff/checks`` (``view_ports_*.txt``, ``flat_ports_*.txt`` and ``timing_*.txt``, with ``_shift`` in the names of the ``shift`` mode's files).

The ``shift`` views (``lib/ecru_pgv_shift_<corner>.lib`` with ``sdc/ecru_pgv.shift.boundary_<corner>.sdc``) time the block with both clocks at 10 ns, every budget at 2.0 ns and ``scan_en`` at 1, so you can time scan shift at the chip with the abstract as you time the functional mode. Never pair a view of one mode with the boundary constraints of the other. The session that writes the views stops when a hold table would move by more than 6 ps to the timer's figure. No table moved in release 1.5's views.

Earlier releases read back as follows. In run release-1.2 the port buffers of ``scan_in[4]`` and ``scan_in[5]`` had been replaced by large inverters, whose pin capacitance the view lumped on your driver, and those two ports read 8 to 14 ps off flat timing. The session that writes the views has since moved every input's hold table to the timer's own figure, which mended four ``txp_ready`` pins that read 6.0 ps off at SS. Release 1.3 read back within 3.4 ps and release 1.4 within 4.4 ps.

Run ``make handoff`` on the final layouts of your own build before you take the views.

Clocks
======

==============  ==========  ========================  =====
clock           functional  setup / hold uncertainty  shift
==============  ==========  ========================  =====
``core_clk``    941 ps      28 / 8 ps                 10 ns
``fabric_clk``  2.0 ns      60 / 8 ps                 10 ns
==============  ==========  ========================  =====

The two clocks are asynchronous, and both enter the west edge. ``core_clk`` drives a spine in the south strip that gives the four partitions' clock pins the same arrival. The delay ahead of the top's own tree was set on the extracted wires by the worst slack of the paths between the top and the partitions, which leaves the partitions' mean arrivals 4.3 to 15.6 ps earlier than the top's at SS, and between 1.2 ps earlier and 7.8 ps later at FF, as the table shows. The port budgets below count from the mean clock arrival at the top's registers, so balance the chip's clock to the block's pin with that mean as the pin's insertion delay. The table gives it at each corner, with the earliest and latest register. The top's ``core_clk`` registers are its flops and the clock pins of its 8 SRAMs (6,310 and 8 in ecru_pgv_eco-4, as in release 1.4). The partitions' rows add each partition's own tree, read from its Liberty view, to the arrival at its clock pin.

.. Generated by make integration-figures: clock arrivals

Clock arrival at the registers, from the final database of ecru_pgv_eco-4 with the partition's views of pgv_port-route-9:

==============  ======  =============  ==============  =============  ===========
clock           corner  registers      mean (ps)       earliest (ps)  latest (ps)
==============  ======  =============  ==============  =============  ===========
``core_clk``    SS      top, 6318      628.2           566.5          657.8
                        partitions, 4  612.6 to 623.9  593.3          643.3
``core_clk``    TT      top, 6318      460.7           417.7          482.1
                        partitions, 4  455.3 to 465.5  442.4          478.4
``core_clk``    FF      top, 6318      363.4           331.3          380.4
                        partitions, 4  362.2 to 371.2  351.9          381.6
``fabric_clk``  SS      top, 377       238.6           233.8          241.9
``fabric_clk``  TT      top, 377       165.0           157.3          167.9
``fabric_clk``  FF      top, 377       124.1           115.0          126.9
==============  ======  =============  ==============  =============  ===========

These arrivals are read by the router on its own extraction. The ECO keeps release 1.4's clock tree, and on release 1.4's top (ecru_pgv-route-7) the same command gave the same arrivals within 0.1 ps. Sign-off's clock report of release 1.4's top (run ecru_pgv-route-7) puts the top's mean ``core_clk`` arrival 14.4 to 18.2 ps later than the table (646.4, 476.8 and 377.8 ps at SS, TT and FF) and its ``fabric_clk`` arrival within 2.0 ps of it (236.6, 163.9 and 123.5 ps). The port budgets count from sign-off's figure, which is the one to balance the chip's clock against.

Port budgets and neighbours
===========================

Each budget is the share of the clock period that lies outside the block, counted from the mean register arrival above. An input budget is the time after the clock edge by which the neighbour's signal is stable at the pin, and an output budget is the time that the neighbour needs before the next edge. The minimum of each is 0 ps, so a neighbour must not change its outputs before the edge, and the block holds its outputs until the edge. The block's uncertainty (28 ps setup on ``core_clk``, 60 ps on ``fabric_clk``, 8 ps hold) is inside its share.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - ports
     - direction
     - clock
     - budget outside
   * - ``rx_p<p>_valid``, ``_data``, ``_first``, ``_last``, ``_error``, ``_conn``, ``_seq``, ``_len``
     - in
     - ``core_clk``
     - 330 ps
   * - ``rx_p<p>_ready``
     - out
     - ``core_clk``
     - 425 ps
   * - ``txd_p<p>_valid``, ``_conn``, ``_seq``, ``_len``, ``txp_p<p>_ready``, ``vrd_p<p>_ready``
     - in
     - ``core_clk``
     - 425 ps
   * - ``txd_p<p>_ready``, ``txp_p<p>_valid`` and its payload, ``vrd_p<p>_valid`` and its verdict
     - out
     - ``core_clk``
     - 425 ps
   * - ``ahb_*``
     - in and out
     - ``fabric_clk``
     - 1.0 ns
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - 425 ps
   * - ``fabric_rst_n``
     - in
     - ``fabric_clk``
     - 425 ps
   * - ``scan_en``, the scan ports of chains 0 to 6 and of the partitions
     - in and out
     - ``core_clk``
     - 425 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - in and out
     - ``fabric_clk``
     - 425 ps
   * - every port in the ``shift`` mode
     - in and out
     - either
     - 2.0 ns

The RX budget is the tightest because the MAC/parser abuts the north edge, which leaves 941 - 330 - 28 = 583 ps inside the block to the partition's port registers. The block was timed with a BUFx4_ASAP7_75t_R driving each input and 5 fF on each output. A neighbour must therefore drive each input at least as strongly and load each output with no more than 5 fF, wire included. Every interface is valid/ready, and the rules that a neighbour must keep (valid held until the transfer, the RX and TX rules, the AHB-Lite departures) are in the Ecru-PGV interface specification, sections Partition ports, Top ports and AHB-Lite slave.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Each is taken by a two-stage synchronizer in its own domain at the west edge and reaches nothing else.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low
     - after the release
   * - ``core_rst_n``
     - 32 ns, with both clocks running
     - Partition ``p`` leaves reset ``p + 3`` ``core_clk`` edges after the pin (one more when the synchronizer resolves late). The 24 SRAMs are then cleared in 256 cycles, and the RX, TX and configuration ports accept traffic within 300 ``core_clk`` cycles (282 ns).
   * - ``fabric_rst_n``
     - 32 ns, with both clocks running
     - The AHB-Lite slave takes no transfer at the first three ``fabric_clk`` edges (four when the synchronizer resolves late) and raises ``ahb_hreadyout`` at the next edge.

The 32 ns (16 ``fabric_clk`` periods) covers the synchronizers, the reset pipeline to the partitions and the crossing's exchange in which each half confirms the other's reset. At power-up, use this sequence:

1. Start both clocks.
2. Hold both resets low for at least 32 ns.
3. Release them in either order. The crossing takes a request only after both halves have left reset, so the order can't replay or invent one.
4. Keep the fabric master off the block for the first four ``fabric_clk`` cycles after the release, unless ``ahb_hreadyout`` drives its HREADY.
5. Read ``STATUS`` (address 0x0004) until ``core_ready`` (bit 0) is high before you write seeds or windows or read counters. Until then every access that needs the core ends with ERROR.

Either reset can also be applied alone. What each then clears and keeps is given in the Ecru-PGV interface specification, section Resets.

Bus masters and software
========================

From release 1.5 the AHB-Lite slave reads ``ahb_hprot[1]`` (HPROT[1], 1 privileged and 0 user) with the address phase and refuses some accesses to user transfers. Bits 3, 2 and 0 of ``ahb_hprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - privileged master
     - user master
   * - write, to any address
     - as in release 1.4
     - ERROR, nothing written
   * - read of ``STATS_CLEAR``
     - reads and clears the counter
     - ERROR, nothing cleared
   * - read of ``ID``, ``STATUS``, ``SEED_LOW`` or ``STATS``
     - as in release 1.4
     - as for a privileged master

Every configuration write (seeds, windows and ``SEED_LOW``) and every ``STATS_CLEAR`` poll must therefore come from a privileged master. A refused transfer ends with the two-cycle ERROR response and zero read data, reaches nothing on the core side, and sets ``STATUS.denied`` (bit 2). A privileged ``STATUS`` read that ends with OKAY returns the bit and clears it, and a user ``STATUS`` read returns it and leaves it set, so each refusal is seen by one privileged reader. A fabric reset clears the bit.

Check what each master on the fabric drives on HPROT before you connect ``ahb_hprot``. AHB-Lite recommends that a master with no protection signals drives HPROT as 4'b0011 (a non-cacheable, non-bufferable, privileged data access), so if the interconnect passes no HPROT from such a master, drive ``ahb_hprot`` with 4'b0011 for it or tie it to that value. Releases up to 1.4 ignored ``ahb_hprot``, so a chip that tied it low there will find every write refused by release 1.5.

Software tells release 1.5 from earlier releases by ``STATUS.revision`` (bits 11:8), which reads 1 in release 1.5 and 0 in every earlier one. Earlier releases have no ``denied`` bit and read 0 in bit 2, so check the revision before you rely on ``denied``. The register map and the exact rules are in the Ecru-PGV interface specification, sections Privilege and Register map.

Power
=====

The block has one supply, VDD, and its ground, VSS. Its pins are the M9 straps, which run the full height of the block, and the ends of the M8 straps at the west and east edges. Feed it from bumps on the M9 straps.

.. Generated by make integration-figures: supply pins

Supply pins, from the final DEF of ecru_pgv_eco-4:

===  =====  =======  =====  ==========  =================  ==========  =================
net  layer  straps   count  width (um)  first centre (um)  pitch (um)  pins on the edges
===  =====  =======  =====  ==========  =================  ==========  =================
VDD  M8     level    11     1.60        9.34               9.60        west, east
VDD  M9     upright  55     1.60        11.79              12.50       north, south
VSS  M8     level    12     1.60        4.54               9.60        west, east
VSS  M9     upright  55     1.60        5.54               12.50       north, south
===  =====  =======  =====  ==========  =================  ==========  =================

Sign-off assumed 16 um bump pads in a checkerboard of 25 um pitch, in 28 columns from x = 12.5 um and 4 rows from y = 17.5 um, with VDD at the south-west pad. Each rail therefore has a bump every 50 um along a row, and the rows alternate. Each pad fed the grid at three points on every M9 strap of its net that passes under it (168 points for VDD and 330 for VSS). The chip's bumps must be at least this dense over the block.

The static drop budget is 3% of the supply per rail, counted from the bump pads to the cells, and it is shared between the levels. The drop ahead of the bumps (package and bumps) is not in it. The drop and power figures below are release 1.4's, and these notes give none for the ECO'd top of release 1.5. Its cells, supply grid and placement are release 1.4's, but its 17 used spares now switch with the AHB-Lite slave.

===========  ==============================================  ======  ======================  ================
level        path                                            share   measured                run
===========  ==============================================  ======  ======================  ================
top          bumps to the partitions' M6 pins and the        2.0%    0.86% VDD, 0.77% VSS    ecru_pgv_eco-4
             top's cells
partition    its M6 pins to its cells                        1.0%    0.11% VDD, 0.12% VSS    pgv_port-route-9
both                                                         3.0%    at most 0.98%
===========  ==============================================  ======  ======================  ================

The partition's run feeds its grid where the top's M7 straps cross its M6 pins, so the two drops add. Sign-off puts the ECO'd top's block power at 106.1 mW at TT on the testbench's workload (run ecru_pgv_eco-4; release 1.4's 106.0 mW), with each partition at 19.20 mW (run pgv_port-route-9; 105.9 mW in release 1.3's ecru_pgv_eco-3, 105.8 mW in release 1.2's ecru_pgv-route-6). Release-1.0 gave 170.4 mW and 29.9 mW, and 63.6 mW of the difference is the SRAMs' clock pins, which are now gated (section Memories).

Scan
====

Every flop is a scan flop with its scan enable on ``scan_en``, and every clock gate opens while ``scan_en`` is high. The SRAMs are held disabled while ``scan_en`` is high, so a shift never writes a memory, and they are in no chain. Tie ``scan_en`` low in functional use, because the functional mode is timed with it at 0.

=====================================  =====  ================  ======================================
ports                                  bits   clock             chains
=====================================  =====  ================  ======================================
``scan_en``                            1                        shift enable of the whole block
``scan_in[6:0]``, ``scan_out[6:0]``    7      ``core_clk``      the top's chains 0 to 6
``scan_in[7]``, ``scan_out[7]``        1      ``fabric_clk``    the top's chain 7
``scan_p<p>_in``, ``scan_p<p>_out``    16     ``core_clk``      partition ``p``'s chains 0 to 15
=====================================  =====  ================  ======================================

The block has 72 chains, 8 of the top and 16 in each partition, and no chain mixes the two clocks. Shift with ``scan_en`` high and both clocks at 10 ns, the period at which the ``shift`` mode is timed. On the ECO'd top of ecru_pgv_eco-4 the ``shift`` mode has setup +163.4 ps at SS and hold +7.8 ps at FF in flat timing across both levels with pgv_port-route-9. Sign-off of the ECO'd top (ecru_pgv_eco-4) gives +182.3 ps at SS and +7.8 ps at FF in that mode, as release 1.4's top did. The partition's own sign-off (pgv_port-route-9) gives +5,744.8 ps and +7.6 ps. Its worst hold is on a scan link (the SI pin of ``u_ver_lanes.g_stage[0].g_key.key_q[12]``), because scan links are repaired to 10 ps on the global routes, and flat timing reads the same link at +7.8 ps. Chain 7 shifts on ``fabric_clk`` and every other chain on ``core_clk``. With ``scan_en`` low the block is in its functional mode, so capture is timed at the functional periods. The scan flops have only an inverted output, so a chain of odd length delivers the complement of what was shifted in.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so neither mode, nor the views, nor the block's sign-off times it. ``make handoff`` measures it on the final layouts of both levels with their wires and ``scan_en`` free, from a 0 ps input delay at the pin, driven by a BUFx4_ASAP7_75t_R from a 0 ps edge, with the block's 5% derates (ecru_pgv_eco-4 with pgv_port-route-9). The figures cover the SE pins of all 29,035 scan flops and of the 340 clock gates that ``scan_en`` opens. The 138 spare clock gates have their SE on their cluster's zero net and are not included.

======  =============  ============  =====================
corner  earliest (ps)  latest (ps)   worst transition (ps)
======  =============  ============  =====================
SS      8.1            2,070.8       259.7
TT      5.7            1,414.1       200.1
FF      4.4            1,076.8       174.7
======  =============  ============  =====================

The earliest SE pin is that of ``u_reset.u_fabric_sync.stage[0]``, near the west edge, and the latest is in partition 2 (``u_port2/u_window.g_context[0].seq[22]``, and at FF the clock gate ``u_port2/u_window.g_context[3].u_done_gate.u_icg``). The worst transition, at ``u_stats3.issue_retx[14]``, is below the cells' 320 ps limit. Your scan timing must let each change of ``scan_en`` reach the latest SE pin, with the SE setup time, before the next active clock edge, which takes 2.1 ns at SS. It must also change ``scan_en`` no sooner after an active edge than the latest clock insertion delay (section Clocks) plus the SE hold time, because the nearest SE pin sees the change within 9 ps. With both clocks at 10 ns in shift both margins are met with room, but a capture launched from the last shift edge at the functional period (941 ps) is not possible with this block. The figures are in ``build/handoff/checks/scan_en_<corner>.txt``, and no limit is checked on them.

.. Generated by make integration-figures: scan chains

Scan chains of the top's own registers, from the final DEF of ecru_pgv_eco-4:

==============  ===============  =====  ========================
scan in         scan out         flops  scan out against scan in
==============  ===============  =====  ========================
``scan_in[0]``  ``scan_out[0]``  901    inverted
``scan_in[1]``  ``scan_out[1]``  901    inverted
``scan_in[2]``  ``scan_out[2]``  902    same
``scan_in[3]``  ``scan_out[3]``  901    inverted
``scan_in[4]``  ``scan_out[4]``  902    same
``scan_in[5]``  ``scan_out[5]``  901    inverted
``scan_in[6]``  ``scan_out[6]``  902    same
``scan_in[7]``  ``scan_out[7]``  377    inverted
==============  ===============  =====  ========================

Scan chains through each partition p, from the final DEFs of ecru_pgv_eco-4 and pgv_port-route-9:

====================  =====================  ===============  ====================  ========================
scan in               scan out               partition flops  top flops on the way  scan out against scan in
====================  =====================  ===============  ====================  ========================
``scan_p<p>_in[0]``   ``scan_p<p>_out[0]``   349              0                     inverted
``scan_p<p>_in[1]``   ``scan_p<p>_out[1]``   349              0                     inverted
``scan_p<p>_in[2]``   ``scan_p<p>_out[2]``   349              0                     inverted
``scan_p<p>_in[3]``   ``scan_p<p>_out[3]``   349              0                     inverted
``scan_p<p>_in[4]``   ``scan_p<p>_out[4]``   349              0                     inverted
``scan_p<p>_in[5]``   ``scan_p<p>_out[5]``   350              0                     same
``scan_p<p>_in[6]``   ``scan_p<p>_out[6]``   349              0                     inverted
``scan_p<p>_in[7]``   ``scan_p<p>_out[7]``   349              0                     inverted
``scan_p<p>_in[8]``   ``scan_p<p>_out[8]``   349              0                     inverted
``scan_p<p>_in[9]``   ``scan_p<p>_out[9]``   349              0                     inverted
``scan_p<p>_in[10]``  ``scan_p<p>_out[10]``  350              0                     same
``scan_p<p>_in[11]``  ``scan_p<p>_out[11]``  349              0                     inverted
``scan_p<p>_in[12]``  ``scan_p<p>_out[12]``  349              0                     inverted
``scan_p<p>_in[13]``  ``scan_p<p>_out[13]``  349              0                     inverted
``scan_p<p>_in[14]``  ``scan_p<p>_out[14]``  349              0                     inverted
``scan_p<p>_in[15]``  ``scan_p<p>_out[15]``  350              0                     same
====================  =====================  ===============  ====================  ========================

Scan chains by level, from the final DEFs of ecru_pgv_eco-4 and pgv_port-route-9:

======================  =====  ==========  ============  ========
chains                  count  flops each  flops in all  inverted
======================  =====  ==========  ============  ========
top's own               8      377 to 902  6687          5 of 8
each partition          16     349 to 350  5587          13 of 16
through the partitions  64     349 to 350  22348         52 of 64
======================  =====  ==========  ============  ========

The longest chain has 902 flops, so a load takes 902 shift cycles (9.02 us at 10 ns). A shift simulation of release 1.5's ECO netlist (``make scan-shift-ecru_pgv_eco``, on ``build/ecru_pgv_eco/5_final.v``) passed all 8 chains of the top at the lengths of release 1.4's stitch, which the ECO keeps: chains 0, 1, 3 and 5 of 901 flops, chains 2, 4 and 6 of 902 and chain 7 of 377. The same simulation of the partition's final netlist (``make scan-shift-pgv_port``) passed its 16 chains of 349 and 350 flops. The ECO's ``denied`` register is cluster 27's ``flop0``. It keeps its ``fabric_clk`` leaf, its scan enable and its scan link, so it stays in chain 7 and no chain changes length. Its QN now drives the fix's inverter as well as the next flop's scan input. The top was simulated with the partitions left empty, so the 64 chains through the partitions were traced in the layout but not shifted at the top. The project has made no test patterns, so no fault coverage is given.

Memories
========

The block holds 24 single-port fakeram_256x64 macros: two seed copies and two window-state macros in each partition, and the eight statistics macros at the top. The withdrawn fakeram_256x128 shape is in neither layout. The Ecru-PGV rebank note gives the shapes and how the stores were split.

Each SRAM's clock is gated on its access inside its wrapper. The wrapper's clock gate opens in a cycle that reads, writes or clears the macro, and, like every other gate of the block, in scan shift too. The macro itself stays disabled in shift. The gate and the buffer that drives the macro's clock pin are in the block's layout, so a chip that merges the SRAM layouts needs nothing else. In release 1.2's layouts (ecru_pgv-route-6 with pgv_port-route-8) each SRAM is clocked on the workload in 5.7% to 8.4% of the ``core_clk`` cycles, and the 24 SRAMs' clock pins draw 5.0 mW at TT, in place of 68.6 mW in release-1.0 (``make power-classes`` on each run's sign-off power). That saving is counted on the macro's timing view, which has no idle clock state and charges the pin's energy on every edge, so a memory compiler's own view would give a smaller one.

.. Generated by make integration-figures: memory macros

Memory macros, from the final DEFs of ecru_pgv_eco-4 and pgv_port-route-9:

===================  ===  ==============  ====================
macro                top  each partition  block (4 partitions)
===================  ===  ==============  ====================
``fakeram_256x64``   8    4               24
``fakeram_256x128``  0    0               0
===================  ===  ==============  ====================

Spare cells and decap
=====================

From release 1.4 both levels hold clusters of spare cells, so that a later fix can be made in the metal layers alone. The clusters are not in the RTL. The layout flow inserts them after the floorplan, before global placement, as fixed cells that the placer works around and that no repair changes. Cluster ``n`` consists of 15 cells named ``spare_<n>_<role>``, which abut on two adjacent rows and take 7.614 um of row and 2.06 um2. Their ties, clocks and scan links are given in the Ecru-PGV specification, section Floorplan, Spare cells. Release 1.5 uses 17 spares of clusters 29, 22 and 27 in the top's west region (section Spares used by release 1.5).

======================  ====================  =====
role                    cell                  count
======================  ====================  =====
``inv0``, ``inv1``      INVx1_ASAP7_75t_R     2
``buf``                 BUFx2_ASAP7_75t_R     1
``nand2``               NAND2x1_ASAP7_75t_R   1
``nor2``                NOR2x1_ASAP7_75t_R    1
``and2``                AND2x2_ASAP7_75t_R    1
``or2``                 OR2x2_ASAP7_75t_R     1
``xor2``                XOR2x1_ASAP7_75t_R    1
``aoi22``               AOI22x1_ASAP7_75t_R   1
``oai22``               OAI22x1_ASAP7_75t_R   1
``flop0``, ``flop1``    SDFHx1_ASAP7_75t_R    2
``icg``                 ICGx1_ASAP7_75t_R     1
``tielo``               TIELOx1_ASAP7_75t_R   1
``tiehi``               TIEHIx1_ASAP7_75t_R   1
all                                           15
======================  ====================  =====

Every input of a logic spare and of the clock gate, and the D pin of each flop, is on the cluster's zero net (``spare_<n>_zero``), which the TIELO drives. The TIEHI drives ``spare_<n>_one``, which has no load. Each spare flop is clocked straight from its domain's clock tree, with its scan enable on ``scan_en`` and a place in one of that clock's scan chains. In a partition both flops are on ``core_clk``. At the top they are on ``core_clk`` too, except in the west region, where ``flop0`` is on ``fabric_clk`` beside the AHB slave and the crossing, and ``flop1`` is on ``core_clk``.

Where the clusters stand
------------------------

The clusters are first placed on a lattice. In the partition its pitch is 21 um in both directions. At the top it is 33 um across and 34 um up, and its lowest row runs along the middle of the south strip, so the strip has a cluster every 33 um (the specification allows at most 35 um). A lattice point with no free room within 5 um takes no cluster, so none stands on a macro or a partition. The flow then adds a cluster wherever a stretch of row is still more than 23 um from one, which keeps 2 um in hand on the specification's reach of 25 um. No cluster stands in the north strip, whose fence holds only the RX port buffers and their hold buffers, so those cells are left out of the reach rule. In run release-1.4 the partition has 27 clusters, all on the lattice, and the top has 30, of which 25 are on the lattice and 5 were added for reach in the west region.

On the ECO'd top of ecru_pgv_eco-4 the spare check holds each used spare to the ECO's list and every other spare to its ties, and it passes (``make check-spares-eco``). Clusters 22, 27 and 29 are no longer complete, so the reach is reported there and not required. The farthest cell of the top's own logic stands 22.71 um from any cluster and 42.55 um from a complete one, and 1,947 cells stand more than 25 um from a complete cluster. The clusters of the south strip stay at most 34.56 um apart. Release 1.4's layouts are still held to the reach rule.

The maps below give the lower-left corner of each cluster, the clock that each of its flops reaches through the clock tree, and its region. They were printed by ``scripts/spare_map.py`` from release 1.4's final layouts, which are byte for byte those of run release-1.4. The ECO moves no cell, and the script prints the same tables from the ECO'd top's DEF. To print them again into ``build/docs/spare_map.rst``, run::

    make spare-map SPARE_MAP_SOURCE="run release-1.4"

The script stops with an error, and prints no table, when a cluster lacks one of its 15 cells, a spare cell is not placed, a flop's clock reaches no port through buffers and inverters alone, or a top cluster stands outside the west region, the south strip and the east margin.

.. Generated by scripts/spare_map.py: spare clusters of pgv_port

Spare clusters of ``pgv_port`` in run release-1.4, with the lower-left corner of each cluster's box:

=======  =======  ======  ============  ============  ======
cluster  x (um)   y (um)  flop0 clock   flop1 clock   region
=======  =======  ======  ============  ============  ======
0        29.808   10.530  ``core_clk``  ``core_clk``  core
1        50.814   10.530  ``core_clk``  ``core_clk``  core
2        71.820   10.530  ``core_clk``  ``core_clk``  core
3        94.122   10.530  ``core_clk``  ``core_clk``  core
4        113.778  10.530  ``core_clk``  ``core_clk``  core
5        29.808   31.590  ``core_clk``  ``core_clk``  core
6        50.814   31.590  ``core_clk``  ``core_clk``  core
7        71.820   31.590  ``core_clk``  ``core_clk``  core
8        94.122   31.590  ``core_clk``  ``core_clk``  core
9        113.778  31.590  ``core_clk``  ``core_clk``  core
10       8.802    52.380  ``core_clk``  ``core_clk``  core
11       29.808   52.380  ``core_clk``  ``core_clk``  core
12       50.814   52.380  ``core_clk``  ``core_clk``  core
13       71.172   52.380  ``core_clk``  ``core_clk``  core
14       92.826   52.380  ``core_clk``  ``core_clk``  core
15       113.778  52.380  ``core_clk``  ``core_clk``  core
16       134.784  52.380  ``core_clk``  ``core_clk``  core
17       29.808   73.440  ``core_clk``  ``core_clk``  core
18       50.814   73.440  ``core_clk``  ``core_clk``  core
19       71.820   73.440  ``core_clk``  ``core_clk``  core
20       94.122   73.440  ``core_clk``  ``core_clk``  core
21       113.778  73.440  ``core_clk``  ``core_clk``  core
22       29.808   94.500  ``core_clk``  ``core_clk``  core
23       50.814   94.500  ``core_clk``  ``core_clk``  core
24       71.820   94.500  ``core_clk``  ``core_clk``  core
25       94.122   94.500  ``core_clk``  ``core_clk``  core
26       113.778  94.500  ``core_clk``  ``core_clk``  core
=======  =======  ======  ============  ============  ======

.. Generated by scripts/spare_map.py: spare clusters of ecru_pgv

Spare clusters of ``ecru_pgv`` in run release-1.4, with the lower-left corner of each cluster's box:

=======  =======  =======  ==============  ============  ===========
cluster  x (um)   y (um)   flop0 clock     flop1 clock   region
=======  =======  =======  ==============  ============  ===========
0        15.066   7.020    ``fabric_clk``  ``core_clk``  west region
1        46.494   7.020    ``fabric_clk``  ``core_clk``  west region
2        81.054   7.020    ``fabric_clk``  ``core_clk``  west region
3        114.048  7.020    ``core_clk``    ``core_clk``  south strip
4        146.286  7.020    ``core_clk``    ``core_clk``  south strip
5        180.090  7.020    ``core_clk``    ``core_clk``  south strip
6        213.084  7.020    ``core_clk``    ``core_clk``  south strip
7        246.078  7.020    ``core_clk``    ``core_clk``  south strip
8        279.072  7.020    ``core_clk``    ``core_clk``  south strip
9        312.066  7.020    ``core_clk``    ``core_clk``  south strip
10       345.060  7.020    ``core_clk``    ``core_clk``  south strip
11       378.054  7.020    ``core_clk``    ``core_clk``  south strip
12       411.048  7.020    ``core_clk``    ``core_clk``  south strip
13       444.096  7.020    ``core_clk``    ``core_clk``  south strip
14       477.090  7.020    ``core_clk``    ``core_clk``  south strip
15       510.084  7.020    ``core_clk``    ``core_clk``  south strip
16       543.078  7.020    ``core_clk``    ``core_clk``  south strip
17       576.072  7.020    ``core_clk``    ``core_clk``  south strip
18       609.066  7.020    ``core_clk``    ``core_clk``  south strip
19       642.060  7.020    ``core_clk``    ``core_clk``  south strip
20       675.054  7.020    ``core_clk``    ``core_clk``  south strip
21       19.710   41.040   ``fabric_clk``  ``core_clk``  west region
22       15.066   71.280   ``fabric_clk``  ``core_clk``  west region
23       81.054   71.280   ``fabric_clk``  ``core_clk``  west region
24       19.710   109.080  ``fabric_clk``  ``core_clk``  west region
25       66.906   113.670  ``fabric_clk``  ``core_clk``  west region
26       65.070   37.800   ``fabric_clk``  ``core_clk``  west region
27       44.064   58.320   ``fabric_clk``  ``core_clk``  west region
28       65.070   85.320   ``fabric_clk``  ``core_clk``  west region
29       0.648    57.510   ``fabric_clk``  ``core_clk``  west region
=======  =======  =======  ==============  ============  ===========

Metal-only ECOs
---------------

To use a spare in a metal-only ECO, rewire only its pins, as follows:

- A logic spare takes its inputs off the zero net onto the fix's nets, and its output drives the load of the fix.
- A spare flop takes its D from the fix, and its QN drives the fix's loads as well as its scan link. Its clock, scan enable and scan link are kept, so the scan chains and their lengths do not change. A fix that needs Q takes one of the cluster's inverters behind QN, because the kit's scan flop has QN only.
- A constant 1 comes from ``spare_<n>_one`` and a constant 0 from the zero net.
- The spare clock gate is a loose spare. A branch that it gates would need a clock tree of its own, which a metal-only change cannot build.

Spares used by release 1.5
--------------------------

Release 1.5's ECO takes 17 spares of three west clusters near the AHB-Lite slave. Cluster 29 stands at the west edge beside the AHB-Lite pins, and clusters 22 and 27 lie east of it. The list of spares and nets is written by ``scripts/eco_map.py`` into ``build/ecru_pgv_eco/eco_list.json``, and the nets that the fix taps, with their functions, are in ``build/ecru_pgv_eco/taps.json``.

=======  ==================  =======  ===============================================================
cluster  spare               cell     function
=======  ==================  =======  ===============================================================
29       ``spare_29_buf``    BUFx2    port buffer of ``ahb_hprot[1]``, the privileged level
29       ``spare_29_inv0``   INVx1    the user level
29       ``spare_29_nand2``  NAND2x1  the ``STATS_CLEAR`` alias decode (``ahb_haddr[15:14]``), inverted
29       ``spare_29_aoi22``  AOI22x1  the refusal, a user write or a user read of the alias
29       ``spare_29_or2``    OR2x2    the refusal joined to the legality check's size and alignment term
29       ``spare_29_nor2``   NOR2x1   a privileged word access
22       ``spare_22_nand2``  NAND2x1  a ``STATUS`` read taken, inverted
22       ``spare_22_nor2``   NOR2x1   a ``STATUS`` read taken out of reset
22       ``spare_22_and2``   AND2x2   a refusal taken
22       ``spare_22_or2``    OR2x2    the next value of read data bit 2
27       ``spare_27_nand2``  NAND2x1  the clear of ``denied``, inverted
27       ``spare_27_inv0``   INVx1    ``denied``, from the flop's QN
27       ``spare_27_aoi22``  AOI22x1  ``denied`` held or set, inverted
27       ``spare_27_nor2``   NOR2x1   the next state of ``denied``, with the fabric reset
27       ``spare_27_and2``   AND2x2   ``denied`` for a ``STATUS`` read
27       ``spare_27_or2``    OR2x2    the next value of read data bit 8 (``revision``)
27       ``spare_27_flop0``  SDFHx1   the ``denied`` register on ``fabric_clk``, in scan chain 7
=======  ==================  =======  ===============================================================

The other spares of these clusters keep their ties and can still be used. The ECO changes 32 nets:

=====================  =====  ===================================================================================
kind                   nets   which
=====================  =====  ===================================================================================
new                    16     the fix's own nets (``eco_*``)
tapped                 10     the slave's nets that the fix reads, the port net of ``ahb_hprot[1]``, the QN of
                              ``spare_27_flop0`` and the TIEHI nets of clusters 27 and 29
loads moved, tapped    3      the D nets of read data bits 2 and 8 and the legality check's term, whose loads
                              the fix's OR2 gates take over
loads removed          3      the zero nets of clusters 22, 27 and 29, which lose the inputs that the fix took
all                    32
=====================  =====  ===================================================================================

The changed nets were routed on M2 to M5 alone, and their routes were spliced into release 1.4's final DEF with every other net kept. Their wiring, taken from the splice's log, is:

=====  =========  =========  ====
layer  wire (um)  via below  vias
=====  =========  =========  ====
M2     8.7        V1         125
M3     13.2       V2         123
M4     356.0      V3         122
M5     165.7      V4         175
=====  =========  =========  ====

Against release 1.4's final top, the ports, the pins and their order, the outline, the placement, the base layers and the clock tree are unchanged, and so are V5 to V9 and M6 to M9. No cell is added, removed, resized or moved. The mask comparison of the two streamed layouts (``make check-masks-eco``) finds exactly eight of the eighteen metal and via masks changed, V1 to V4 and M2 to M5. M1 is unchanged, because each new first via stands on a cell's M1 pin and its M1 pad lies inside that pin. Sign-off's frozen layer items count a via under both metals that it joins, so the ECO's sign-off configuration excepts the 32 changed nets from its frozen table, and M1 stays frozen for every other net. That list also reaches the port, pins and pin order of ``ahb_hprot[1]`` and the 32 nets' V5 to V9 and M6 to M9, which the mask comparison and the pin map check instead.

No spare was spent on timing. The new paths have at least 400 ps of setup at SS on the 2 ns ``fabric_clk`` and at least 26 ps of hold at FF (Ecru-PGV specification, section Release 1.5).

Decap fill
----------

The free sites of both levels are filled with the kit's decap cells, largest first (DECAPx10 to DECAPx1), and a filler cell goes only where no decap fits. In the partition the fill is placed before the detailed route, after the last repair that adds cells, because the decap cells carry first-metal shapes that the router must see. At the top the repairs run on the routes, so the fill is placed after them in the finish stage, and the finish stage's routing check runs on the filled layout. The decap and filler counts below come from the same script with ``--tables fill``, on run release-1.4. The ECO'd top of release 1.5 holds the same cells, and the script gives it the same counts. The block's row adds the top's own cells to four times the partition's.

.. Generated by scripts/spare_map.py: decap and filler cells

Decap and filler cells in run release-1.4:

========================  ===========  ================  ============  =================
level                     decap cells  decap area (um2)  filler cells  filler area (um2)
========================  ===========  ================  ============  =================
``pgv_port``              26,413       5,761.9           16,319        338.2
``ecru_pgv``              32,970       7,766.5           15,214        313.5
block, with 4 partitions  138,622      30,814.2          80,490        1,666.4
========================  ===========  ================  ============  =================

The kit's decap cells are spacers in its LEF, and its timing libraries hold no decap cell. Their leakage is therefore in no power figure of these notes, and no check analyzes the dynamic supply drop that the decap is there to reduce.

Estimates and what was not checked
==================================

The SRAM has a typical view only. Its timing at SS and FF is that view with a 10% derate, late and early, so every path into or out of an SRAM is an estimate at those corners, and so are the SRAMs' share of the power and of the supply drop. The power also leaves out glitches, because the activity comes from a simulation without cell delays. The top's sign-off run times the partitions through their Liberty views, which carry no derate on the partitions' own paths, and flat timing across both levels covers those paths (ecru_pgv_eco-4 with pgv_port-route-9). The DRC deck judged its sampled windows only, at both levels.

For the ECO'd top of release 1.5 these notes give no power, no supply drop and no sign-off figure of the ``shift`` mode, and quote release 1.4's instead. The ECO'd top's figures come from run ecru_pgv_eco-4, and the release sign-off of release 1.5 is recorded in run release-1.5, not here.

To print the generated tables again from the final databases, run ``make integration-figures``, with ``TOP_RUN`` and ``PORT_RUN`` set to the names of the runs that made them. The target reads the ECO'd top in ``build/ecru_pgv_eco`` and release 1.4's partition. Set ``FIGURES_DOC`` to the path of this document as well to have its tables replaced in place. The target reads the layouts and rebuilds neither, and it stops with an error when a database, a view or a report line is missing or can't be read.
