======================
Ecru-PGV design review
======================

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second pass over the plan added cases S1 to S5, the top's first routed runs added S6 and S7, which change its floorplan and clocking, the power and hold work of release 1.1 added S8 to S10, the review of the plan to grow the partition's core for release 1.2 added Q1 to Q6, the review of the plan for release 1.3 (read-and-clear by ECO, and the hand-off's port views) added T1 to T7, the review of the plan for release 1.4 (release 1.3's read-and-clear merged into the source, both levels laid out again with spare-cell clusters and decap fill) added U1 to U8, the review of the plan for release 1.5 (privileged writes and a ``STATUS`` revision field, by metal-only ECO on release 1.4's top) added V1 to V7, and the review of the plan for release 1.5.1 (release 1.5's layouts signed off, with the hand-off's ``shift`` views) added W1 to W5. Each row gives the failing case, its severity, the fix now in the Ecru-PGV specification (or the reason for none), and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two-beat segments every second cycle at ``seq mod 4 = 1`` need nine words in two cycles, and four verifying lanes give eight, so the stream falls behind by a cycle every four segments or the latency passes 10.
     - serious
     - A fifth verifying lane, so every beat has its words in its own cycle and the RX pipeline has a fixed length of 8 cycles. This departs from the four verifying lanes of the requirements to meet their throughput target, as the specification explains.
     - Back-to-back two-beat segments at every ``seq mod 4`` in ``test=directed``, which fails on any RX stall; the figures of ``test=workload`` (latency 8, 100% of beats).
   * - R2
     - Bytes 0x45, 0x00 at seq 1001 sum to 0x4500 on RX (packed) and to 0x0045 on TX (stream-aligned), so a swap on both sides or on neither gives different checksums.
     - serious
     - Pairs are lanes 2j (high byte) and 2j+1. Only the TX folder swaps, and only for an odd start.
     - TX-to-RX loopback with ``txp_csum`` equal to ``vrd_csum`` at every alignment in ``test=directed``; the reference model's checksum vectors.
   * - R3
     - A 48-bit counter at 0x0000_FFFF_FFF0 is read word by word while a record adds 32, so software reads 0x1_FFFF_FFF0.
     - serious
     - Reading word 0 copies all 128 bits into a holding register in one bank slot, and words 1 to 3 come from it.
     - Counter reads while records of that connection arrive in each cycle of the read, in ``test=config``.
   * - R4
     - A write-back that lands on its successor's read slot frees its context in the same edge, so the successor finds neither fresh data nor a live context, and its own write-back erases the update.
     - serious
     - A context is freed two cycles after its write-back.
     - The window pipeline model (Murphi); gaps of 2 to 14 cycles between segments of one connection and the write-back hold case in ``test=directed``.
   * - R5
     - A window write to a connection with a segment in flight is undone when that segment forwards its state or writes back.
     - serious
     - A window write marks every live context of that connection superseded, so it neither forwards nor writes back.
     - The window pipeline model with configuration writes; window writes in each cycle of a context's life in ``test=config``.
   * - R6
     - A reset of one clock domain alone replays a request, invents a completion, or leaves an AHB transfer waiting through a long core reset.
     - serious
     - Each reset is synchronized into the other domain, both halves of the crossing stay in reset while either is asserted, and an access that needs the core while it is in reset gets ERROR.
     - ``test=resets`` and its run from a random start state: each reset alone, both, at the minimum length, in each cycle of a crossing transfer; the crossing's unit test.
   * - R7
     - A zero-length TX descriptor at seq 0x1000 has no beat and no ``txp_last``, and a zero-length RX segment is taken as a length error.
     - serious
     - Both sides use ``max(1, ...)`` beats. A zero-length descriptor is one beat with keep 0 and checksum 0, and a zero-length segment gets a normal verdict with zero counts.
     - Zero-length and one-byte segments and descriptors at every alignment in ``test=limits``.
   * - R8
     - A flop behind a clock gate whose enable is held low by reset never sees a clock edge in reset and stays unknown.
     - minor
     - The clock gate wrapper is held open while its domain's reset is asserted.
     - The four-state reset check (``make xcheck``), in which no control output of the block is unknown after a minimum-length reset.
   * - R9
     - An unbalanced clock trunk of about 240 ps to the east partition, plus 180 ps inside it, measured against a mean over the top's west registers, leaves TX and verdict outputs 68 ps short.
     - serious
     - A spine of large buffers gives the four partitions' clock pins the same arrival, and the top's own core registers are balanced to the partitions' internal latency.
     - Top-level slack on every port at both corners, flat timing across the hierarchy, and a report of clock arrival at every partition's port registers (clock tree stage).
   * - R10
     - Two-beat segments every second cycle fill the window macros with reads and write-backs and the statistics bank with read-modify-writes, so each configuration write or counter read takes a slot that is never returned while that rate holds.
     - serious
     - None beyond a stated cost. Single-port macros at the specification's maximum segment rate are fully used, and the requirements fix both the macros and the rate. The cost is one RX cycle per configuration write (66 cycles for 67 writes in ``test=config``), and, once the 16-entry record queue is full, 2 RX cycles per counter read (18 reads absorbed first), and nothing below the maximum rate.
     - Counter polling and configuration writes at the maximum rate in ``test=config``, which prints their cost.
   * - R11
     - The stage budget left out the flops (about 740 ps of logic remain, not 800), two mixer rounds take 680 to 780 ps in RVT, and U1 from raw macro data needed an add before its compare.
     - minor
     - A budget of 740 ps, lanes in LVT with SLVT only where timing needs it, range ends expanded between the macro outputs and the edge-2 register, and a fourth lane stage allowed by the latency budget.
     - Placed timing at SS, and the SLVT share check.
   * - R12
     - A two-beat segment followed two cycles later by a one-beat segment retires in consecutive cycles, so two records and two write-backs arrive together.
     - minor
     - Records and write-backs are sized for consecutive retires (a 16-entry record queue, write-backs waiting in their contexts).
     - Mixed one- and two-beat segments at the maximum rate in ``test=directed``, with every verdict and record checked; counters in ``test=config``.
   * - R13
     - The first mismatch offset was computed but carried by no port.
     - minor
     - ``vrd_offset`` carries it.
     - Single-byte corruption at every byte position of a segment in ``test=directed``.
   * - R14
     - (27,000 x 0.17 + 4 x 702) / 0.53 = 13,960 um2 against a 143 x 98 um partition leaves 0.4% margin.
     - minor
     - Standard-cell area is checked in um2 at each synthesis against about 4,590 um2, and the slot is fixed (S5), so growth must be absorbed inside it.
     - The utilization check at each placement.
   * - S1
     - A 1,460-byte segment at edge 1,000 is lost and later segments arrive in order. A range with a 16-bit length is full after 44 segments (about 5 us), and with a 50 us round trip over 450,000 bytes can't be recorded, so the edge stops near 131,000 after the retransmission.
     - serious
     - Each range stores its start and end as their low 24 bits, expanded against the edge, in the same 128 bits. Ranges reach 16 MiB.
     - A hole followed by 56 segments of 1,460 bytes, then the retransmission, in ``test=limits``; the reference model's tests; the window rules model.
   * - S2
     - With an odd number of completed requests, a fabric reset alone clears the request toggle while its reset reaches the core through another synchronizer. If the toggle settles first, the core sees a new request and rewrites a window in mid-traffic.
     - serious
     - A request is a level taken only when fresh after both halves left reset, and each half clears its handshake only after the other half has confirmed its reset through a synchronizer. The exchange is counted in each reset's minimum length of 32 ns.
     - The crossing's unit test with the two synchronizers settling in either order, and the reset runs of the bench.
   * - S3
     - A one-beat segment accepted after a stall is followed by its duplicate in the next cycle, so the duplicate's U1 runs before the first segment's U2 and it is marked new. One-beat TX descriptors every cycle leave the TX seed copy no slot for seed writes.
     - serious
     - The block never accepts a first beat in the cycle after another first beat (``rx_ready`` low after a one-beat segment), and accepts TX descriptors at most every second cycle.
     - A one-beat segment with its duplicate offered in the next cycle in ``test=directed``; seed writes with segments and descriptors in flight in ``test=config``.
   * - S4
     - After a core reset of this block alone in mid-segment, the next beat is taken as a first beat, its data read as a header, and another connection's window changed. The packet engine joins the next descriptor's payload to an unfinished segment.
     - serious
     - ``rx_first`` and ``txp_first`` were added. After a reset, and after any beat that should start a segment but lacks ``rx_first``, RX beats are dropped until ``rx_first``.
     - A core reset in mid-segment and mid-descriptor, and stray beats without ``rx_first``, in ``test=limits``.
   * - S5
     - The plan let synthesis resize the outline and fixed it only at RTL freeze, so 15% more cell area would have locked a block 52 um longer than its slot.
     - serious
     - The slot is fixed now at 690 x 115 um from the plan before the release, and every floorplan is checked against it.
     - The partition's floorplan check in CI, which holds the outline to the settings, its width to the slot's 143 um and its area to the limits' goal; the top's routed outline of 690 x 115 um in its sign-off run (ecru_pgv-route-1, and every run since).
   * - S6
     - With the partitions' north edges on the block's north edge, each RX port's pin stands on its partition's pin. The 756 RX nets have no wire and no port buffer, and at FF their hold misses by 24 ps with no room for a buffer (run ecru_pgv-route-1).
     - serious
     - A north strip of three rows above the partitions holds one port buffer for each RX port and the hold buffers on those ports' nets, fenced so that no other cell is legalized there. The partitions stand 1.87 um lower, and the south strip is 15.1 um tall.
     - The top's sign-off parasitics, port buffer and hold checks, and ``make check-north-strip`` on the final layout (run release-1.0).
   * - S7
     - The top's registers and the partitions' registers share only the first stages of the clock, so the 5% derates on about 600 ps of unshared clock path on each side take 30 to 40 ps from every path between the levels, for setup and for hold at once. Balancing the two trees cannot give both.
     - serious
     - The partition's flow repairs its engine inputs against a 505 ps budget and its two ready inputs against 540 ps. For hold it takes each group of inputs at the least room that the top's layout leaves at its pins (-30 ps for the RX and engine inputs, -3 ps for the slice inputs, from release 1.0's top), so its views leave that room. The top tree hangs on the spine after its second trunk stage, and the count of delay buffers ahead of it is settled on the extracted wires by the worst of the four slacks between the levels.
     - The top's setup and hold at SS, TT and FF in its sign-off run, flat timing, and the hand-off views' port timing at each corner (run release-1.0).
   * - S8
     - With each SRAM's clock gated in its wrapper, the tree stage took the macro's clock pin off its net before building the tree and searched from that net for the nearest register leaf. The pin's net is now the gate's output, which has no other load, so the search finds nothing; searching from the core clock instead would hang the pin on the tree and bypass the gate.
     - serious
     - The tree stage takes the gate's clock input off the clock in place of the macro pin, hangs the gate on the register tree after the tree is built, and drives the pin from a strong buffer beside it, because the gate alone cannot drive the pin's 25 fF within the clock slew limit.
     - ``make check-macro-clocks`` on both levels' final netlists, which requires each SRAM pin to be driven by one buffer from its own wrapper's gate on the register tree, and rejects ten bad netlists in ``make check-bad-inputs``; the wrapper's simulation checks under the bench and on two bad copies of the wrapper (run release-1.1).
   * - S9
     - The gate adds 20 to 30 ps at FF to the SRAM pin's clock. Each SRAM needs 50 ps of hold on its 74 input pins at every corner, so a pin clock that much later costs two or three more hold buffers on each, and shortens the window-state forwarding path (a 32-bit modular compare and select from registered macro data within 941 ps).
     - serious
     - The gate hangs one level higher on the tree than the pin did in release 1.0, so the gate and the pin's buffer stand in for the two buffers below. The pin arrivals of release 1.1 are within 20 ps of release 1.0's at SS and FF.
     - The partition's and the top's hold at FF, TT and SS and setup at SS in their sign-off runs, and the tree stages' SRAM clock arrival reports, against release 1.0's (run release-1.1).
   * - S10
     - The top's output ports have 0 ps of hold budget from the mean arrival at the top's registers, and most are driven straight from partition registers. Clocking those registers later would move the same hold onto every path into them, four times over, with the top's output setup at SS close.
     - serious
     - None needed in the clocks. Replaying the top's global-route stage of release 1.0 showed every output already meeting the hold margin; the router's hold repair had padded ends that met it narrowly, with 3,539 buffers. The repair now mends only the ends that miss its margin, at both levels, with the kit's delay cells allowed for hold.
     - The top's output hold at FF, TT and SS in its sign-off run, flat timing, and the hold buffers by path group of ``scripts/cell_classes.py --hold-paths`` (runs release-1.0-classes and release-1.1).
   * - Q1
     - The plan's outline of 143 x 101.4 um is 14,500.2 um2 against a ceiling of 14,500, and the core is whole rows and sites, so 101.4 um gives 367 rows and 52.57% with the taps, not the 52.5% planned.
     - serious
     - The core is sized on the row and site grid (364 rows of 2,638 sites, 14,000 um2, inside a 0.27 um margin), which gives a 143 x 98.82 um outline of 14,131 um2. The outline goal is at most 14,550 um2.
     - Sign-off's goals at both levels and ``make check-floorplan``, which rejects an outline over the goal and a die other than the settings' (run release-1.2).
   * - Q2
     - The south strip's room was counted on raw tracks at the wrong height. A 101.4 um partition leaves an 11.6 um strip, and after the rails, straps, the spine's spacing and the global router's 25% adjustment its busiest cut would need 95% of the tracks, M4 110% and M6 117%.
     - serious
     - A smaller core margin (1.08 to 0.27 um) gives most of the room inside the same outline, and only four rows (0.81 um) come from the strip, which is now 14.31 um tall. Width from the east margin was not taken.
     - The top's global route at the new strip, which converged with no edge short of tracks but took part of the detailed route's reserve on 169 horizontal edges (15 in release 1.1), a clean detailed route, and the routed wires across the strip's busiest cut from ``scripts/cut_wires.py`` (498 wires at x = 165 um on 61% of the free tracks, against 479 at x = 157 um on 56% in release 1.1), in the records of ecru_pgv-route-5 and release-1.2.
   * - Q3
     - Sign-off's lock item compares the project's limit files with the locked ones, and the commits of release 1.0 and 1.1 hold the 14,014 um2 outline goal, so beside today's lock their rebuilds end with a lock failure.
     - serious
     - Each release is judged against the limit files of its own commit. The README says how to rebuild each and that, beside today's lock, the lock item reports that one file.
     - The README's release sections.
   * - Q4
     - The top put the lower row of statistics macros at the partitions' south edge, so a taller partition would drop banks 0 and 1 and shrink the band of clock, reset and scan pins below them.
     - minor
     - The lower row stands at 15.12 um from the settings, as in release 1.1, and the west pins are placed from the top's pin map.
     - ``make check-pin-map`` on the top's final layout (the 118 west pins as in release 1.1) and the top's floorplan log of the bank places (run release-1.2).
   * - Q5
     - The partition's pins were placed afresh after its first global placement, and the top places each block pin over its partition's pin, so a new outline would move the block's pins under the abutting MAC/parser and packet engine.
     - minor
     - The partition's pins are placed from a pin map written from release 1.1's layout, at their offsets along their edges, so the block's pins stay.
     - ``make check-pin-map`` on both final layouts (694 and 2,394 pins, no difference), ``make check-pin-map-placed`` in CI, and four bad layouts rejected in ``make check-bad-inputs`` (run release-1.2).
   * - Q6
     - The CI floorplan check held a 143 x 98 um die, the spine's rows were fixed heights in the strip, and the partition's supply feed points were a committed list that stopped at y = 93.8 um, so a taller core's top straps would get no feed.
     - minor
     - The floorplan check takes the die from the settings and the goal from the limits, the spine's rows stand at fixed depths below the partitions, and the flow writes the feed points from the partition's floorplan.
     - The CI floorplan check, which rejects release 1.1's 143 x 98 um die and an outline over the goal, and sign-off's IR item on the new layout, fed up to y = 97.98 um (run release-1.2).
   * - T1
     - The crossing enters its read state only for op 2 and sends every other op to the partitions' configuration port, and the slave returns data only for op 2, so a read-and-clear sent as op 3 would reach a partition's ``cfg_op`` as an ignored op, clear nothing and return 0.
     - serious
     - The crossing and the slave decode a read on op bit 1, and op bit 0 travels to the verdict arbiter and each bank as the clear bit.
     - The patched bench's read-and-clear cases on every port (test=clear), and the ECO netlist proved equal to the patched RTL (``make equivalence-ecru_pgv_eco`` and sign-off's equiv and rtl items of ``ecru_pgv_eco``).
   * - T2
     - Copying only registers' cones misses the sum gate's enable, so a clear would write an old sum back, and copying the sum registers' whole cones would place and route the adders of four banks again.
     - serious
     - The patch points come from comparing the released netlist with the patched one at every register, clock gate enable and macro pin (566 points, the four sum gate enables among them). Each cone is cut at nets that the database already has, and the sum registers get one gate at D.
     - The ECO's frozen figures and own targets, its equivalence proof, and the bench's case of a record one request before and after a clear.
   * - T3
     - With one holding register, another agent's plain read between a clear's word 0 and word 3 would replace the cleared value, and bits 127:32 would be in neither the value returned nor the counter.
     - serious
     - The alias has its own holding register. The interface specification says that one agent owns the alias and what a fabric reset between its words loses.
     - Bench cases of a plain read and of a fabric reset between a clear's word 0 and word 3 (test=clear).
   * - T4
     - The 6 ps hold difference of the ``txp_ready`` views at SS comes with release 1.2's partition layout, and a change to the top's database shows on both sides of the read-back, so it can't be mended there.
     - serious
     - Cause found: the view writer times the falling A1-to-Y arc of the OAI22 ahead of ``u_tx_csum.total[2]`` about 4.9 ps short, and so asks 5.8 ps more hold at ``txp_ready``. The hand-off's own view session moves each input's hold table to the timer's figure, and both levels' start databases stay release 1.2's.
     - The hand-off read-back (run handoff-views-1.3 on release 1.2's layouts) and ``make check-release-layouts``.
   * - T5
     - A rule of ERROR while ``core_ready`` is low on every alias word would lose bits 127:32 after a core reset that follows a completed word 0.
     - minor
     - Words 1 to 3 of the alias need no core side and answer OKAY, as those of ``STATS`` do.
     - A bench case of a core reset between a clear's word 0 and word 1 (test=clear).
   * - T6
     - The cells on ``scan_in[4]`` and ``scan_in[5]`` are inverters paired with others further down the net, so a buffer in place of one would invert the chain's input.
     - minor
     - Each pair is replaced by one port buffer at its port.
     - The scan shift of the ECO netlist through all eight chains (``make scan-shift-ecru_pgv_eco``) and the hand-off read-back of those pins.
   * - T7
     - At the maximum segment rate a read costs 2 RX cycles once 18 are absorbed, so polling in the sustained workload would take its RX beats below 100%.
     - minor
     - Read-and-clear polling runs as a directed run of its own, and the workload's figures come from the run without polling.
     - The polling run (test=polling_clear) and the workload's FIGURE lines (test=workload).
   * - U1
     - A first plan put the cluster's two spare flops behind a spare clock gate, with its enable on a TIELO and its test enable on ``scan_en``. The timer carries the tie's constant through the gate and turns the clock off in ``func``, and with ``scan_en`` held by case analysis the flops have no clock in either mode. The flow's constraint check (unclocked register pins) then stops at global placement, the flops' scan links are never timed or repaired, and because the gate has no clock before the tree is built, the first scan stitch finds flops clocked from nothing.
     - serious
     - Each spare flop is clocked straight from its domain's clock net from its insertion on, with D tied, its scan enable on ``scan_en`` and a place in its domain's chains. The spare clock gate is a loose spare with every input tied.
     - The flow's constraint check at every stage of both levels, ``make scan-shift`` through every chain of both levels, and sign-off's timing in the ``func`` and ``shift`` modes at both levels (run release-1.4).
   * - U2
     - Only release 1.3's ECO stage kept the top's port buffers and port nets from its repairs, and the top's own flow had no such guard. In release 1.2 its repair on the global routes put an INVx13 on ``scan_in[4]`` and a CKINVDCx12 on ``scan_in[5]``, which left 16 port figures outside the hand-off read-back's tolerance.
     - serious
     - From placement on, the top's flow keeps every port buffer and port net from its repairs. The scan ports now get their port buffers at their pins at the scan stitch, so they are guarded too.
     - The hand-off read-back (``make handoff``) at every port and corner (run release-1.4).
   * - U3
     - An RX port buffer of ``rx_p0`` at y = 114 um in the fenced north strip is at least 99 um from any cluster in the west region or the south strip, and a cluster placed inside the fence would fail the north strip check.
     - serious
     - The north strip holds only the RX port buffers and their hold buffers, so its cells are left out of the reach rule, and the specification gives that reason.
     - ``make check-spares`` on both final layouts and ``make check-north-strip`` on the top's (run release-1.4).
   * - U4
     - Locking the merged bench while the same release asks for tests that kill surviving mutants, and for an exact check of a read-and-clear in the first cycle after a fabric reset, would make the lock item fail on every landing.
     - serious
     - The merged RTL is locked now. The bench is locked again at release 1.4's release, and until then it may only gain checks.
     - The lock item of the CI step lock-design-bench-ecru_pgv at every landing, and a comparison of release 1.4's bench with release 1.3's patched bench (run release-1.4).
   * - U5
     - CI runs the top's lock, design, bench, coverage and mutants items in one step under a 1,500 s limit. With release 1.3's ten bench runs the mutants item of the ECO configuration took 1,682 s, against 1,455 s with seven, and the merge puts all ten runs into both configurations.
     - serious
     - CI must stay within its step limits and near 20 minutes in all with the merged bench, so the read-and-clear runs are folded into fewer short runs. The times are measured on the first landing.
     - CI's step times on each landing, the CI step lock-design-bench-ecru_pgv among them.
   * - U6
     - The kit's decap cells are spacers in the LEF and have no timing library, so sign-off's power gives them no leakage.
     - minor
     - The integration notes give each level's decap count and area and say that their leakage and the dynamic drop are not analyzed.
     - No check. The integration notes state it (section Spare cells and decap).
   * - U7
     - With the merged RTL in the lock, a rebuilt release 1.2 or 1.3 fails its lock item on five files, and the CI script applied release 1.3's patches, which no longer apply to the merged sources.
     - minor
     - The README names the lock files that differ for the older releases (``rtl/ecru_pgv.sv``, ``rtl/pgv_ahb.sv``, ``rtl/pgv_cdc.sv``, ``rtl/pgv_stats.sv`` and ``rtl/pgv_verdict_arb.sv``), and the ECO steps are out of CI.
     - CI on the first landing.
   * - U8
     - Clusters 36 um apart along the 14.31 um south strip leave a cell at the strip's edge 25.2 um from the nearest one. The library's scan flop (SDFHx1) has only QN, so a fix that needs Q has no such output.
     - minor
     - Consecutive clusters stand at most 35 um apart along the strip (the top's lattice pitch is 33 um). A fix that needs Q takes one of the cluster's inverters behind QN.
     - ``make check-spares``, which also rejects its bad layout with a gap in the south strip.
   * - V1
     - The plan rerouted the changed nets on M2 to M5 and kept V5 and above, but in release 1.4's top the buffered ``ahb_hwrite`` runs on M6 with a V5 via at each end, the slave's transfer decode runs on M6 with two V5 vias, and the scan links of cluster 29's and cluster 22's ``flop0`` use M6. A fix that takes these nets deletes M6 and V5 shapes, so ten masks change, not eight.
     - serious
     - The fix taps, and moves loads on, only nets whose starting wiring stays below V5, where an equivalent net exists (the inverted write, the slave's take condition, the ``STATUS`` decode, the legality check's size term, the slave's reset). ``denied`` is cluster 27's ``flop0``, whose scan link stays below V5. The mapping prints each changed net's starting layers and stops on one that reaches V5.
     - The mapping's stop on its two bad layouts, a tap and a tie net given a V5 via (``tests/checks/eco_map``), and the mask comparison of the streamed layouts (``make check-masks-eco``), runs release-1.5 and release-1.5.1. From release 1.5.1 the frozen table excepts the 32 changed nets, so sign-off's V5 to V9 and M6 to M9 items no longer judge them and the mask comparison covers them alone (W3).
   * - V2
     - The router moves neighbours and clock trunks whatever their wire type, and lowering the top routing layer on a routed database stops at the old guides. The ``core_clk`` spine runs on M6 and M7, which the ECO may not touch.
     - serious
     - The changed nets are routed in a session of their own, read from the rewired DEF, in which every other net is special wiring, and only their routes are spliced into the rewired DEF.
     - The route session's own checks and the splice's bad inputs (``tests/checks/eco_splice``), and sign-off's frozen base layers, clock tree and layers items and the rerouted-nets goal on the ECO'd top, run release-1.5.
   * - V3
     - A user-mode poll of ``STATUS`` for ``core_ready`` would clear ``denied`` before the privileged monitor reads it, and a byte read of ``STATUS``, answered ERROR with zero data, would clear it too, because the ``STATUS`` decode has no size or alignment term.
     - serious
     - Only a privileged ``STATUS`` read answered OKAY clears the bit. A user read returns it and leaves it set, and an access answered ERROR leaves it as it is.
     - The ECO bench's privilege run (test=privilege), with user, privileged and byte reads of ``STATUS`` while ``denied`` is set.
   * - V4
     - Release 1.4's CI took 1,639 s in 15 steps, the top's lock, design, bench, coverage and mutants step 677 s. A second top configuration with one more bench run and mutants on the patched RTL would add about 760 s.
     - serious
     - In CI the ECO configuration takes the top's full step, and the base configuration, whose RTL and bench are locked and judged at release, keeps only its lock item. ``make signoff`` runs everything.
     - CI's step times on the first landing.
   * - V5
     - The kit's routing stack has M1 to M9 and V1 to V9, eighteen metal and via masks, not seventeen.
     - minor
     - The plan counts eight changed masks of eighteen.
     - The mask comparison of the streamed layouts (``make check-masks-eco``), which finds V1 to V4 and M2 to M5 changed.
   * - V6
     - A ceiling of 500 rerouted nets would pass a router that rerouted hundreds of neighbours, where the fix changes about 30.
     - minor
     - The rerouted-nets target is the number of nets that the mapping lists as changed, 32.
     - Sign-off's rerouted-nets goal on the ECO'd top, with the committed list tied to the built one by the rebuilt item.
   * - V7
     - The nearest spare BUF to ``ahb_hprot[1]``'s pin, cluster 29's, stands about 16 um of wire from it, where every other AHB port buffer stands at its pin. In release 1.3's ECO a buffer 44 um from its pin read back 19.6 ps off flat timing.
     - minor
     - The read-back of that pin is measured on the first ECO layout and holds to the 6 ps tolerance like every other port.
     - ``make handoff``'s timing read-back on the ECO'd top, run release-1.5.
   * - W1
     - The only committed digests were release 1.4's four files. Run release-1.5 called the ECO'd top's DEF and GDS byte for byte those of ecru_pgv_eco-4 without digests, and that run's build is gone, so a later build could not show that it reproduces release 1.5.
     - serious
     - The digests of release 1.5's ECO'd top (``eco/release-1.5.sha256``) stand beside release 1.4's, and the layout digest check compares both lists.
     - ``make check-release-layouts`` with its bad inputs on each list, among the ECO's own checks, run release-1.5.1.
   * - W2
     - The constraints hold ``scan_en`` at the mode's value in both modes, yet give it a budget. Neither view has an arc on it, flat timing leaves it unconstrained too, and the read-back took an unconstrained slack on both sides as agreement, so the chip's scan timing got nothing for the one signal that it needs most.
     - serious
     - The read-back fails on a port that has a budget and is unconstrained on both sides unless it is listed with its reason. ``scan_en`` is listed, and the integration notes give its earliest and latest arrival and worst transition at the scan flops' SE pins at each corner, measured on the final layouts with ``scan_en`` free.
     - ``make handoff``'s read-back in both modes, run release-1.5.1, and its bad input with a port unconstrained on both sides (``make check-handoff-bad-inputs``).
   * - W3
     - The frozen table has one except list, which reaches each of its items. ``ahb_hprot[1]``, one of the 32 names, is then also excepted from ports, pins and pin order, and the 32 nets from V5 to V9 and M6 to M9. Sign-off's report notes only the changes that the list excused, so it cannot show this reach.
     - minor
     - The frozen table's reason and the run record state the reach. The mask comparison (nothing above V4 may change, and the M1 mask must equal the start's) and the pin map cover it, and an own check holds the except list to the ECO list's changed nets.
     - ``make check-masks-eco``, ``make check-pin-map-eco`` and ``make check-frozen-except`` among the ECO's own checks, with their bad inputs, run release-1.5.1.
   * - W4
     - Two of the view session's stop conditions judge the session's own written Liberty, which no netlist, constraint or wire file controls, and the hold-table move that the plan called bounded had no bound.
     - minor
     - The step that reads and moves hold tables takes a given Liberty file, a move beyond 6 ps (the read-back's tolerance) stops the session, and each stop runs once on a small bad input.
     - ``make check-handoff-bad-inputs``.
   * - W5
     - The power split's gap matched a class that each level's table carries and the block table might not (the spare cells'), and the hold-buffer rise needs release 1.2's partition, which no build of the release commit holds.
     - minor
     - The spare cells have their own line in the power split, so the block adds up again. Release 1.2's partition is rebuilt in a build folder of its own to trace the hold buffers.
     - ``make power-classes`` and ``make power-classes-eco`` within 0.1% on run release-1.5.1's sign-off, and the run record pgv_port-holdbuf-1.
