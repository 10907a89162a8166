=======================
Ecru-PGV specification
=======================

Ecru-PGV generates and verifies TCP payload for four 100GbE ports. The content of every connection is a pure function of its 64-bit seed and the sequence number, so you can generate or check the byte at any offset without stored data. Each port has its own partition (``pgv_port``), which takes TX descriptors and returns stream-aligned payload, and which checks received segments against recomputed content and reports a verdict for each. The top (``ecru_pgv``) holds the four partitions, a 32-bit AHB-Lite slave for seeds, windows and statistics, and the statistics of 1,024 connections.

The block is built for ASAP7 at 1.0625 GHz (941 ps) at the SS corner, 0.63 V and 100 C, with 24 instances of the fakeram_256x64 macro. The ports, registers and the outcome of every conflict that you can see at them are given in the Ecru-PGV interface specification. This document gives the function, the pipelines, the memories, clocks, resets and the floorplan with its budgets.

Content function
================

Byte ``n`` of a connection's stream is byte ``n mod 4`` of word ``W(n >> 2)``, where ``n`` is the 32-bit TCP sequence number and byte 0 of a word is bits 7:0. The word is a keyed add-rotate-xor mixer run in counter mode:

.. code-block:: text

   k0 = seed[31:0]
   k1 = seed[63:32]
   w  = {2'b00, n[31:2]}
   for i in 0..5:
       w = w ^ (k1 if i is odd else k0)
       w = (w + rotl(w, ROT[i])) mod 2**32
   W  = w

with ``ROT = (7, 13, 19, 5, 11, 23)``. There is no final whitening. The mixer input wraps with the sequence number, so content is defined at every 32-bit sequence value and wraps with it. Two rounds form one pipeline stage, so a mixer lane has three stages and accepts one word per cycle. The lanes of one direction work on the words of one beat and sit in one ``pgv_mix_lane`` group (four generating lanes, five verifying lanes). One key travels down each group's pipeline with the beat, so consecutive beats of different connections need no bubble.

For example, with seed ``0x0123456789abcdef`` the words at indices 0, 1 and ``0x3fffffff`` are ``0x28e04055``, ``0x125d6cec`` and ``0x28366202``. The reference model (``model/pgv_model.py``) computes the same function, and its tests hold it to these vectors.

Checksum
========

A payload checksum is the 16-bit ones'-complement sum, not inverted, of the payload taken as 16-bit words in stream order from its first byte, the first byte of each pair being the high byte. An odd final byte is padded with a zero low byte. The sum keeps every carry and folds it end-around until it fits in 16 bits, so the result is ``0x0000`` only when every word is zero. An empty payload has a checksum of zero.

The checksum folders (``pgv_csum_fold``) pair byte lanes 2j (high byte) and 2j+1 of a beat. TX beats are stream-aligned, so when a descriptor starts at an odd sequence number the pairs are offset by one byte from the payload's pairs. The TX folder swaps the two bytes of its folded sum in that case, which gives the same value because byte swapping commutes with ones'-complement addition. RX data is packed from lane 0, so the RX folder never swaps. For the same bytes, ``txp_csum`` and ``vrd_csum`` are equal at every alignment.

TX path
=======

A TX descriptor (connection, sequence, length) reads the TX seed copy one cycle after it is accepted. The four generating lanes then produce the four words of one stream-aligned beat each cycle. Byte lane ``i`` of a beat carries the byte at the offset whose low four bits are ``i``. The first beat of a descriptor starts at lane ``seq mod 16``, and a descriptor takes ``max(1, ceil((seq mod 16 + len) / 16))`` beats. ``txp_keep`` marks the payload bytes, and every byte without keep is zero. A zero-length descriptor gives one beat with ``txp_keep`` all zero, ``txp_first`` and ``txp_last`` set, and a checksum of zero.

Descriptors are accepted at most every second cycle, and a queue behind ``txd_ready`` holds the next ones, so any mix of descriptors of two or more beats keeps ``txp_valid`` high in every cycle. Descriptors of one beat give one beat every second cycle, which is the segment rate of the specification. The payload leaves from one port register fed straight by the generating lanes, and ``txp_ready`` reaches the lanes' clock enables in the same cycle, so ``txp_ready`` can be low for any number of cycles without loss.

RX path
=======

RX data is packed. Lane 0 of the first beat holds the byte at ``rx_seq``, and ``rx_conn``, ``rx_seq`` and ``rx_len`` are valid on the first beat, which is marked by ``rx_first``. ``rx_last`` marks the last beat, and ``rx_error`` on the last beat marks a frame that the MAC/parser found bad. A segment has ``max(1, ceil(rx_len / 16))`` beats. A packed beat whose first byte is at sequence ``s`` spans the words ``s >> 2`` to ``(s + 15) >> 2``, which is five words when ``s mod 4`` is not zero. The partition therefore has five verifying lanes, so every beat gets its words in its own cycle, and the RX pipeline has a fixed length and never stalls for content.

.. note::

   The requirements name four verifying lanes. Four lanes of one word a cycle give eight words in two cycles, but a two-beat segment at an unaligned start needs nine, so four lanes can't hold one beat per cycle at the maximum segment rate. The fifth lane (about 1,150 instances) meets the throughput and latency targets instead.

The pipeline is counted in clock edges from the edge that accepts a beat:

========  ============================================================================
edge      stage
========  ============================================================================
0         beat in the port registers; for a first beat, the connection drives the SRAM address registers
1         RX seed copy and both window macros capture the address (first beat); context allocated
2         seed and window state registered from the macros, range ends expanded on the way (first beat); lane inputs registered
3 to 5    verifying lanes, stages 1 to 3; window stages U1 and U2 of a first beat at edges 3 and 4
6         expected bytes aligned to the beat and compared bytewise under the valid mask
7         mismatch flag, first mismatch offset and RX checksum accumulated
8         results written into the context, which is then complete; ``vrd_valid`` rises from it
========  ============================================================================

The RX latency, from the edge that accepts the last beat to the edge that raises ``vrd_valid`` with no verdict ahead of it, is 8 cycles against the specification's limit of 10. A fourth lane stage, if placed timing needs it, makes it 9.

A segment's beats are counted as they arrive. A segment whose last beat comes at another count than ``max(1, ceil(rx_len / 16))`` has a length error. A segment with a length error or with ``rx_error`` is dead: its verdict carries only its status, and it changes neither the window nor the byte counts.

After a core reset the front end hunts for a segment start: it accepts and drops every beat until one with ``rx_first`` set, and it does the same after any beat that should start a segment but has ``rx_first`` clear. A beat with ``rx_first`` set in the middle of a segment is taken as part of that segment, which then normally ends with a length error.

Window tracker
==============

State
-----

The window state of a connection has an in-order edge ``E`` and two out-of-order ranges ``R1 = [A1, B1)`` and ``R2 = [A2, B2)`` of sequence numbers. Every compare is a 32-bit modular compare: ``x`` is before ``y`` (written ``x < y``) when ``(x - y) mod 2**32`` is ``2**31`` or more.

A range is empty when its start equals its end. The state keeps these invariants:

* a non-empty range lies ahead of the edge and ends within its reach: ``E < A < B <= E + 2**24 - 1``;
* ``R2`` is empty when ``R1`` is empty;
* when both are non-empty, ``R1`` lies below ``R2`` and does not touch it: ``B1 < A2``.

The state is stored as 128 bits: the full edge and the low 24 bits of each range end. A stored value ``v`` is expanded to the 32-bit value ``{E[31:24] + (v < E[23:0] ? 1 : 0), v}``, which is the only value with those low bits in ``[E, E + 2**24)``. Ranges can therefore hold up to 16 MiB of out-of-order data, which covers more than a 50 us round trip at 100 Gb/s.

==========  ====================  ==========
bits        field                 macro
==========  ====================  ==========
31:0        edge ``E``            u_window_lo
55:32       ``A1[23:0]``          u_window_lo
63:56       ``B1[7:0]``           u_window_lo
79:64       ``B1[23:8]``          u_window_hi
103:80      ``A2[23:0]``          u_window_hi
127:104     ``B2[23:0]``          u_window_hi
==========  ====================  ==========

An empty range is stored as zero start and end. A configuration write sets ``E`` to the written value and empties both ranges. After a core reset every connection has ``E = 0`` and empty ranges.

Classification
--------------

A segment ``[s, e)`` has ``e = (s + len) mod 2**32``. Its bytes below the edge and its bytes inside a range are retransmitted, and all other bytes are new. The counts are computed from the segment's ends as follows, and the reference model and the testbench use exactly this rule:

.. code-block:: text

   behind  = 0                 if not s < E
           = len               if e < E or e == E
           = (E - s) mod 2**16 otherwise
   over(A, B) = 0                                  if A == B, or not s < B, or not A < e
              = (min(e, B) - max(s, A)) mod 2**16  otherwise
   retx = behind + over(A1, B1) + over(A2, B2)
   new  = len - retx

``min`` and ``max`` use the modular order, with ``min(x, y) = x`` if ``x < y`` and ``y`` otherwise, and ``max(x, y) = y`` if ``x < y`` and ``x`` otherwise. Under the invariants the parts never overlap, so ``retx`` never exceeds ``len`` for a segment that starts within ``2**31 - 2**24`` of the edge.

Update
------

A live segment with a length of one or more updates the state as below. ``x <= y`` means ``not y < x``.

.. code-block:: text

   if s <= E and E < e:                          # reaches the edge
       if R2 non-empty and A2 <= e:  E = max(e, B2); R1 = R2 = empty
       elif R1 non-empty and A1 <= e: E = max(e, B1); R1 = R2; R2 = empty
       else:                          E = e
   elif E < s:                                   # ahead of the edge
       if E + 2**24 - 1 < e:          not recorded
       else:
           t1 = R1 non-empty and s <= B1 and A1 <= e
           t2 = R2 non-empty and s <= B2 and A2 <= e
           if t1 and t2:   R1 = [min(s, A1), max(e, B2)]; R2 = empty
           elif t1:        R1 = [min(s, A1), max(e, B1)]
           elif t2:        R2 = [min(s, A2), max(e, B2)]
           elif R1 empty:  R1 = [s, e)
           elif e < A1:    R2 = R1; R1 = [s, e)        # old R2 is lost if it was non-empty
           elif R2 empty:  R2 = [s, e)
           elif e < A2:    R2 = [s, e)                 # old R2 is lost
           else:           not recorded
   # otherwise the segment lies wholly below the edge: no change

Whenever data is lost (a segment not recorded, or an old ``R2`` replaced), the verdict's not-recorded status bit is set. The bytes of a range that is lost will count as new if they are received again, which is the cost of holding two ranges.

Contexts and forwarding
-----------------------

The tracker keeps ``CONTEXTS`` in-flight segment contexts (8, legal range 4 to 16). A context is allocated at edge 1 of a first beat, holds the connection, sequence, length, updated state, counts and the running compare and checksum results, writes its state back in the next free slot of the window macros once its compare results are in, retires when its verdict and its statistics record have both left, and is freed two cycles after its write but not before it retires. A later segment whose macro read was issued before the write therefore still finds the context, so no update is lost.

The forwarding loop has two stages. U1 selects the state of a new segment from the registered macro data, from the youngest live context of the same connection (matched one cycle earlier from the connection alone), or from the U2 result of the segment just before it, and makes every modular compare of ``s`` and ``e`` against the edge, the reach and the four range ends. U2 applies the update rule above and registers the new state. A segment that follows its predecessor of the same connection by two cycles takes that predecessor's U2 register into its U1 in the next cycle. That path, a 32-bit modular compare and a select from registered data, must fit in one 941 ps cycle. The counts are summed in the U2 cycle and written into the context at the U2 edge, outside the loop.

A dead segment's context is marked dead when its last beat arrives, which is always before the U1 stage of the next segment, so it never forwards and never writes back. A configuration write to a connection's window marks every live context of that connection as superseded, so it neither forwards nor writes back, and the configured state holds for every later segment.

A context lives from edge 1 of its first beat until two cycles after its write, which lands at edge 9 of its last beat at the earliest, so back-to-back two-beat segments keep six contexts busy, and ``rx_ready`` falls once ``CONTEXTS`` - 1 are busy. With seven, the window's unit test at the maximum rate held back 113 of 600 first beats, so ``CONTEXTS`` is 8, the smallest count that sustains the rate. A context whose segment changed nothing (zero length, wholly below the edge, or not recorded without other change) skips its write-back, which leaves the macro contents the same and saves a slot.

Window protocol models
----------------------

Two Murphi models check the window protocol (``make model``, outside CI). The first applies the classification and update rules to segments in a sequence space of 32 values with 3-bit stored range ends, sent in order, out of order, duplicated, lost and retransmitted. It checks the state invariants, that the stored ends always expand back exactly, that every byte received and not reported lost is below the edge or inside a range, and that the not-recorded bit is set exactly when data is dropped. The second runs the RX pipeline cycle by cycle with two connections, three contexts, segments of one or two beats, the single-port window macro with its fixed read slot, write-back slots, configuration writes, dead segments, segments that change nothing, and verdicts and statistics records held back by their outputs. It checks that each segment's U1 state equals the state that the earlier live segments of its connection left, that no dead or superseded context writes back, that no context writes back before its last beat or is freed before its verdict and record have left, that write-backs of a connection land in order, and that every segment can retire.

Both models pass. Wrong pipelines fail them. The counterexamples of an earlier context order, in which a context wrote back after its verdict left, are directed cases of the testbench. Two that only the present order allows are not: a write-back before a late last beat, and a window write that lands between a context's write-back and its retire. They settled these points of the design:

* superseding must cover every context of the connection, both one that has retired but not yet written back and one that has written back but not yet retired;
* write-backs are taken oldest first;
* a dead, superseded or unchanged context skips its write-back and is freed when it retires, and no context writes back before its last beat has arrived;
* a hold of one cycle after the write-back would suffice in this pipeline, and none loses the update, so the two cycles leave one of margin;
* the priority of configuration writes over write-backs is needed only for the stated RX cost, not for correctness.

The models leave out four or more contexts (the safety checks alone pass with four over 9.3 million states in eleven minutes, and the retire check was not run there), segments longer than two beats, and the counts of segments in flight across a window write, for which the interface specification allows either state.

Memories
========

Each macro is a single-port fakeram_256x64 behind the ``pgv_sram_256x64`` wrapper, which holds the chip enable low while ``scan_en`` is high, so scan shift never writes a memory. Reads return data one cycle after the address edge.

The wrapper clocks its macro through the project's clock gate, which opens in a cycle that reads, writes or clears the macro and, like every other gate, in scan shift. The read data register holds while the clock is stopped, so a read's data stays valid from the cycle after the access until the next access, which covers every cycle that the design reads it in. The wrapper's simulation checks hold the bench to that: the data is known in the cycle after a read, it does not change without an access, and the macro's clock pin pulses only with an access or in scan shift. In the layout the gate hangs on the register tree, and a strong buffer beside the macro drives its clock pin, because the gate alone cannot drive the pin's 25 fF within the clock slew limit.

===============================  =========  ================  ==================  =============================
store                            where      entries x bits    withdrawn plan      released plan
===============================  =========  ================  ==================  =============================
seed table, TX copy              partition  256 x 64          1 x 256x64          1 x fakeram_256x64 (u_seed_tx)
seed table, RX copy              partition  256 x 64          1 x 256x64          1 x fakeram_256x64 (u_seed_rx)
window state                     partition  256 x 128         1 x 256x128         2 x fakeram_256x64, one address
statistics                       top        1,024 x 128       4 x 256x128         8 x fakeram_256x64, two per port
===============================  =========  ================  ==================  =============================

The withdrawn plan had 16 macros (eight of each shape). The released plan has 24 of one shape, with the same connections, bits and read latency. A build-time script copies the platform's macro views without fakeram_256x128, and synthesis links only against that set.

Every macro port has fixed slots. The RX seed copy and both window macros are read at edge 1 of each RX segment, and the TX seed copy one cycle after a descriptor is accepted. First beats and descriptors come at most every second cycle, so every pair of cycles has a free slot in each macro. Seed writes, window configuration writes, window write-backs and the clearing after reset use free slots, and a configuration write goes ahead of a write-back. At the maximum segment rate the window macros are fully used by reads and write-backs, so a configuration write then costs the RX stream at most one cycle.

After a core reset every macro is cleared to zero, one address per cycle, in 256 cycles. The ports that need a macro hold their ready signals low until the clearing ends.

Statistics
==========

Bank ``p`` of the top holds the 256 counters of port ``p``, each 128 bits across two macros (``u_stats_p<p>_lo`` holds bits 63:0). Each verdict brings a statistics record (connection, new bytes, retransmitted bytes, flags), which the bank adds by read-modify-write in two of its slots, with forwarding between back-to-back updates of one connection. Records wait in a 16-entry queue per port, and a full queue holds the partition's ``stat_ready`` low. An AHB read of a counter takes one bank slot. At the maximum segment rate the record queue absorbs the first reads, and once it is full each further read holds the RX stream back (the bench's polling run measured 18 reads absorbed and then 2 RX cycles per read). Below that rate a read costs nothing. From release 1.3 a read-and-clear (``STATS_CLEAR``) takes the same bank slot as a read, writes zero in the write slot that a plain read leaves empty, and costs the same RX beats when polled (the bench's run test=polling_clear). The counter fields are in the interface specification.

Clocks, resets and modes
========================

=============  ==========  ============================================  =======
clock          port        func                                          shift
=============  ==========  ============================================  =======
core_clk       core_clk    941 ps, setup uncertainty 28 ps, hold 8 ps     10 ns
fabric_clk     fabric_clk  2.0 ns, setup uncertainty 60 ps, hold 8 ps     10 ns
=============  ==========  ============================================  =======

The two clocks are asynchronous in both modes. The core clock is the 53.125 GBd lane rate divided by 50. The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1). Every flop is a scan flop, every clock below the root is gated by ``pgv_clock_gate`` (the kit's integrated clock gate with its test enable on ``scan_en``), and every reset is synchronous. Each partition has 16 scan chains and the top has 8. No chain mixes clock domains or ends on a synchronizer's first stage.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the block's pins. Each is synchronized in its own domain at the west edge (``pgv_reset``) and used synchronously from there. The pins reach nothing but these synchronizers. The AHB slave and the crossing's fabric half take the synchronized fabric reset through one more register, so they enter and leave reset three fabric_clk edges after the pin changes. The core reset reaches partition ``p`` through ``p + 1`` register stages along the south strip, so the partition's ``core_rst_n`` pin is synchronous to ``core_clk`` and follows the block's pin by ``p + 3`` core_clk edges (one more when the synchronizer resolves late). A clock gate is held open while its domain's reset is asserted, so every flop behind it sees the reset.

Each reset must be held low for at least 32 ns (16 fabric_clk periods). That covers the synchronizers, the reset pipeline to the partitions, and the crossing's exchange in which each half confirms the other's reset (see the interface specification for what each reset alone does). After the core reset is released, the memories are cleared and the partitions accept traffic within 300 core_clk cycles.

Scan
====

The spare flops of the layout (Floorplan, Spare cells, below) are scan flops like every other flop, and they are stitched with the other flops of their clock. In a partition they join its 16 chains. At the top the ``core_clk`` spare flops join chains 0 to 6 and the ``fabric_clk`` flops of the west clusters join chain 7, so no chain mixes clocks. A spare flop's SI comes from the previous flop's QN or from the chain's ``scan_in`` port, through any hold buffers that the repairs put on the link, and its QN drives only the next flop's SI or the chain's ``scan_out`` buffer. Like every flop it inverts the chain, so a chain's polarity follows its length with the spare flops counted. A capture loads 0 into a spare flop that no fix uses, because its D is on the zero net. A fix that uses a spare flop keeps its place in the chain, so a metal-only ECO changes neither the chains nor the scan ports. The spare clock gate is the one gate whose test enable is not on ``scan_en``. It gates no clock, so its SE is on the zero net with its other inputs.

Floorplan
=========

The block's slot in the chip floorplan was fixed before the memory release and does not grow: 690 x 115 um, a 6:1 outline between the MAC/parser on the north long edge and the packet engine on the south long edge. The rebanked macros have the same area as the withdrawn ones (two 16.72 x 42.0 um macros in place of one 16.72 x 84.0 um), so the plan keeps its outline, and any growth of the logic must be absorbed inside it.

===============================  ==============================================================
item                             size
===============================  ==============================================================
partition standard cells         27,000 instances x 0.17 um2 (with scan) = 4,590 um2 planned; 28,179 routed cells and 4,487 um2 measured (run release-1.1)
partition taps                   about 42 um2
partition macros                 4 x 702 um2 = 2,809 um2
partition core at 52.5%          (4,487 + 42 + 2,809) / 0.525 = 13,977 um2 of rows
partition core on the grid       364 rows of 2,638 sites (0.27 x 0.054 um) = 14,000 um2
partition outline                core and a 0.27 um margin: 143 x 98.82 um = 14,131 um2 (goal at most 14,550 um2)
partition row                    4 x 143 um + 3 channels x 6 um = 590 um
west region                      90 um (eight macros in two rows of four, 4 x 16.72 um wide each row)
east margin                      10 um
block                            90 + 590 + 10 = 690 um by 1.87 + 98.82 + 14.31 = 115 um
===============================  ==============================================================

Utilization counts the core, which is whole rows of sites, not the die. Up to release 1.1 the partition was sized on its die, (4,590 + 2,809) / 0.53 = 13,960 um2 placed as 143 x 98 um, with a 1.08 um margin that left a core of 354 rows of 2,608 sites (13,461 um2), so the routed partition stood at 54.2% without the taps and 54.5% with them. The core is now sized for the measured cells at about 52.5%, which leaves half a point for the new layout. Its margin is one row on every side, which keeps the rows' rails, the taps and the M5 straps clear of the edge pins, so each pin reaches its first via on its own layer (the pins are 37 to 84 nm long). That margin alone gives 360 rows (13,846 um2, 53.0% with the taps). The other four rows come from the south strip, which the top's global route shows has room (run release-1.2). Width from the east margin would have moved three partitions and their block pins, so the width stays. Every pin of both levels stands where the layout of release 1.1 put it, because the MAC/parser and the packet engine abut the block's pins: the flow places them from pin maps written from that layout (``flow/pgv_port/pins.map`` and ``flow/ecru_pgv/pins.map``), and the west region keeps its macro rows and pin bands.

The west region holds the AHB slave, the crossing, the reset synchronizers, the clock entry, the four statistics banks with their eight macros and the verdict arbiter. The four partitions sit in one row east of it, 1.87 um below the block's north edge. That north strip has three rows of cells, which hold a port buffer for each RX port straight above its partition's pin, and the hold buffers of those nets. The channels between partitions are 6 um of routing with no cells. A south strip 14.3 um tall under the partitions holds the register slices of the configuration and statistics paths (one per partition span), the core clock spine, the reset pipeline and the scan enable tree. TX, verdict and scan wires cross it straight to the south pins.

Inside a partition, the two window macros stand at its west edge, mirrored so that their pins face east, and the two seed copies stand at its east edge in R0 with pins facing west (the RX copy north, the TX copy south). RX logic fills the north half of the centre and TX logic the south half, and verdict and statistics logic sit next to the south pins. A partition has about 190 RX pins on its north edge and about 500 pins on its south edge.

Partitions route on M1 to M6, with power straps on M5 and M6 and power pins on M6. The top routes on M1 to M7. M7 straps join the partitions' M6 pins to an M8 and M9 mesh, fed at the chip's bump points.

Spare cells
-----------

From release 1.4 both levels hold clusters of spare cells, so that a later fix can be made by a metal-only ECO. The clusters are not in the RTL. The layout flow inserts them after the floorplan and before global placement, as fixed instances that the placer works around and that every repair leaves alone, and the decap fill comes after them. Cluster ``n`` contains 15 cells named ``spare_<n>_<role>``, which abut on two adjacent rows and take 7.614 um of row and 2.06 um2:

======================  ====================  ==========================================================================  ==========
roles                   cell                  inputs                                                                      output
======================  ====================  ==========================================================================  ==========
``inv0``, ``inv1``      INVx1_ASAP7_75t_R     zero net                                                                    unconnected
``buf``                 BUFx2_ASAP7_75t_R     zero net                                                                    unconnected
``nand2``               NAND2x1_ASAP7_75t_R   zero net                                                                    unconnected
``nor2``                NOR2x1_ASAP7_75t_R    zero net                                                                    unconnected
``and2``                AND2x2_ASAP7_75t_R    zero net                                                                    unconnected
``or2``                 OR2x2_ASAP7_75t_R     zero net                                                                    unconnected
``xor2``                XOR2x1_ASAP7_75t_R    zero net                                                                    unconnected
``aoi22``               AOI22x1_ASAP7_75t_R   zero net                                                                    unconnected
``oai22``               OAI22x1_ASAP7_75t_R   zero net                                                                    unconnected
``flop0``, ``flop1``    SDFHx1_ASAP7_75t_R    D on the zero net, CLK on its clock, SE on ``scan_en``, SI on a scan link   QN on a scan link
``icg``                 ICGx1_ASAP7_75t_R     CLK, ENA and SE on the zero net                                             unconnected
``tielo``               TIELOx1_ASAP7_75t_R                                                                               the zero net, ``spare_<n>_zero``
``tiehi``               TIEHIx1_ASAP7_75t_R                                                                               ``spare_<n>_one``, unconnected
======================  ====================  ==========================================================================  ==========

The zero net is driven by the cluster's TIELO alone. The TIEHI's net drives nothing, and it is the constant 1 that a fix can take. The flop and the clock gate are the design's own scan flop and clock gate. Each spare flop is clocked from its domain's clock port through the clock tree. In a partition that is ``core_clk``. At the top it is ``core_clk`` too, except in the clusters west of the first partition (cluster centre x < 90.288 um), which stand beside the AHB slave and the crossing. There ``flop0`` is on ``fabric_clk`` and ``flop1`` on ``core_clk``. SE is on ``scan_en`` through its buffer tree, and the scan links are described in Scan (above).

Where the clusters stand is held to these rules at each level:

========================  ==========
rule                      limit
========================  ==========
reach                     every cell of the level's own logic within 25 um of a complete cluster
south strip spacing, top  consecutive clusters at most 35 um apart
spare area                at most 1% of the level's core
partition utilization     at most 53%, spare cells counted
========================  ==========

Reach is measured from the cell's centre to the nearest point of the cluster's bounding box, in Manhattan distance. The own logic is every instance except the macros, the taps, the decap and filler cells and the spare cells. At the top the cells of the north strip's fence are left out too, because the strip holds only the RX port buffers and their hold buffers, and no cluster may stand inside its fence. The spacing rule takes every cluster whose box lies wholly below the partitions' south edge (y = 14.31 um), the west region's included, sorts them west to east and measures between centres. The core is the bounding box of the rows, 14,000.2 um2 in a partition and 78,304.8 um2 at the top. One percent of it is room for 68 clusters in a partition and 380 at the top. In the partition the utilization is the tighter bound. With release 1.2's cells, taps and macros (7,321 um2), 53% of the core leaves 99 um2, which is room for 48 clusters.

To use a spare in a metal-only ECO, you rewire only its pins:

- A logic spare takes its inputs off the zero net onto the fix's nets, and its output onto the net that the fix drives.
- A spare flop takes its D from the fix and drives the fix's loads from QN. Its clock, scan enable and scan link stay as they are. A fix that needs Q adds one of the cluster's inverters behind QN.
- The spare clock gate is a loose spare. A gated branch needs its own clock tree, which a metal-only change cannot build.
- A constant comes from the cluster's zero net or from ``spare_<n>_one``.

The spare-cell check (``scripts/check_spares.py``) holds both final layouts to the cluster's cells and connections and to the rules above, except the utilization, which sign-off measures. It prints each level's clusters, the spare area and its share of the core, the farthest cell of the own logic and, at the top, the widest spacing in the south strip.

Budgets
=======

============================  =======================================================  =================================================
item                          budget                                                   basis
============================  =======================================================  =================================================
setup path at SS              (941 - 28 - 35) / 1.05 - 95 = about 740 ps of logic       35 ps setup, 95 ps clock-to-output, 5% derate
mixer stage                   two rounds, 550 to 640 ps in LVT                          RVT is too slow for two 32-bit adds
window U1                     a select and one 32-bit compare                           compares precomputed, ends expanded at edge 2
SRAM read to register         218 ps clock-to-output plus 10% (typical-only view)       about 30 ps of wire to the edge-2 register
RX input path                 941 - 330 - 28 = 583 ps to the port registers             the MAC/parser abuts the block
RX latency                    8 cycles (9 with a fourth lane stage)                     limit 10
clock insertion               about 620 ps at SS to the partitions' port flops         5% derate on its 520 ps not shared costs 26 ps
static IR drop                2.0% top and 1.0% partition, 3% in all per rail           3 mW per fakeram_256x64
SLVT                          at most 32% of cells                                      LVT for lanes, RVT elsewhere
cell count ceilings           54,000 partition, 30,000 top                              twice the estimates
============================  =======================================================  =================================================

The partition's port budgets follow from the top's budgets and the top's own wires. RX pins cross the north strip through a port buffer, which with its wire adds about 40 ps, so the partition allows 370 ps for its RX inputs. TX, payload and verdict ports cross the south strip through a port buffer, so the partition allows 465 ps for them. Configuration, statistics and reset pins are driven or taken by register slices directly below the partition, which leaves 300 ps outside it. In shift mode every port has 2.0 ns.

The clock spine delivers the same arrival to the four partitions' clock pins, and the top's own core registers are balanced to the partitions' internal latency, so the mean arrival that the port budgets count from is the arrival at the partitions' port registers.

The two levels share only the first two stages of the spine's trunk, and each has about 600 ps of clock path of its own at SS. The 5% derates on those paths take 30 to 40 ps from every path between the levels, for setup and for hold at once, which no balance of the two trees can give back. The partition's layout flow therefore repairs its engine inputs against 505 ps in place of 465 ps. For hold, it takes each group of inputs at the least room that the top's layout leaves at the partition's pins at either corner: the earliest data arrival at the pin, less the latest clock arrival at the partition's clock pin and the partition's own tree to its mean register. Release 1.0's top left -30.1 ps for the RX inputs, -30.2 ps for the engine inputs and -3.0 ps for the slice inputs, so the flow repairs them against -30, -30 and -3 ps. The room counts no credit for the clock path that both trees share (about 5 ps) nor the early derate on the partition's own reference register (about 7 ps at FF), which stand as the margin. The top's final stage reports the room again on each layout. In release 1.2 it reads -36.7 ps for the RX inputs, -38.0 ps for the engine inputs and +2.9 ps for the slice inputs, within that margin of the budgets that the partition repairs against, and flat timing across both levels meets hold by 7.3 ps. The two ready inputs (``txp_ready``, ``vrd_ready``) are repaired against 540 ps, because the top counts its budgets from its own registers, which the tree clocks up to 30 ps after the partitions', and at 505 ps they missed setup by up to 18 ps in the block's timing views. Its sign-off run and its timing views use the budgets above. At the top, the count of delay buffers ahead of the top tree is settled on the extracted wires, by the worst of four slacks: setup into and out of the partitions at SS, and hold into and out of them at FF.

RTL freeze
==========

The RTL is frozen. Up to release 1.0 its last change was the partition's area reduction (run pgv_port-area-1), and the layout and sign-off runs since (pgv_port-route-3 to route-5, ecru_pgv-route-1 to route-3 and release-1.0) closed their misses in the constraints, the layout scripts and an ECO stage on the routed top, without one. A later change to the RTL needs a reason from a report, a review or a failing test, and is taken through both levels' whole sign-off runs again.

One change followed release 1.0. The power report of release 1.0 by class (run release-1.0-classes) showed each SRAM's clock pin drawing 2.86 mW on every core clock edge, 68.6 of the block's 170.4 mW, while the workload enables each macro in only 6% to 8% of its cycles. The SRAM wrapper now gates its macro's clock on the access (Memories, above). Both levels went through their whole sign-off runs again in release-1.1. Release 1.2 changed no RTL: it gave the partition the core that its cells need (Floorplan, above) and repaired hold on the scan links to a smaller margin. Release 1.3 left the released RTL as it was and added the read-and-clear as a patch, built into the top's routed database by an ECO (Release 1.3, below). Release 1.4 merges that patch into the RTL, which is the released RTL from then on, and lays both levels out again from it (Release 1.4, below). The outline of each level is a goal of its limits: at most 14,550 um2 for the partition and 79,350 um2 for the block.

==============  ========================  ============  ===============  ==============================================
level           standard cells            macros        outline          utilization
==============  ========================  ============  ===============  ==============================================
pgv_port        27,843 cells, 4,469 um2   4 x 702 um2   143 x 98.82 um   52.0% routed, 52.3% with taps (release-1.2)
ecru_pgv, own   22,681 cells, 3,871 um2   8 x 702 um2   690 x 115 um     32.5% of its own rows (release-1.2)
==============  ========================  ============  ===============  ==============================================

The partition's core is 14,000 um2, and its cells, taps and macros take (4,469 + 43 + 2,809) / 14,000 = 52.3% of it. The block's slot of 690 x 115 um is 6.0 to 1.

Release 1.3: read-and-clear by ECO
==================================

Release 1.3 adds one function, a read that returns a statistics counter and clears it (``STATS_CLEAR``, in the interface specification), and gives ``scan_in[4]`` and ``scan_in[5]`` a port buffer again. Both are made as one ECO on release 1.2's routed top. The partitions, their layout and views, the block's pins and outline, the clocks, budgets, modes and pin order are those of release 1.2.

In release 1.3 the design of release 1.2 stayed frozen. The RTL, the bench, the reference model and both levels' flow scripts and settings were as released, so ``make`` rebuilt release 1.2's layouts, and a digest check compared the rebuilt DEF and GDS of both levels with those of run release-1.2. The RTL, bench and model changes were patches, applied to a copy in the build folder, with their own design file and sign-off configuration (``ecru_pgv_eco``) under the limits of the top. This section describes that release, which builds from its own commit. Release 1.4 merged the patches into the source and took the ECO stage out of the build.

The RTL change
--------------

The AHB slave decodes the alias (``haddr[15:14]`` = 2'b11) and sends word 0 to the core side with op 3. The crossing and the slave take op bit 1 as a read, so a read of either kind goes to the verdict arbiter and never to a partition's ``cfg_op``, and op bit 0 travels with the read as a clear bit. In each statistics bank the clear bit follows the read through the issue, fetch and update stages in three new registers. At update the read returns the counter as before, and a clear also opens the sum register's gate and loads it with zero and the connection, in the write slot that a plain read leaves empty. The forwarding of the sum then hands the zero to a record of the same connection in the next request. The alias has a holding register of its own (``clear_holding``) behind a gate of its own. Every new flop is a scan flop on a gated clock of its stage.

The ECO
-------

The ECO stage started from release 1.2's final top database and worked in these steps:

#. Patch points. The patched RTL is synthesized as the released top was. A script simulates the released final netlist and the patched netlist side by side from the same random register states, inputs and macro outputs, with registers paired by name, and lists every register input, clock gate enable, macro or partition pin and output whose value differs. It finds 566 points: the 512 sum registers, the four sum gates' enables, the banks' write, sum-valid and forward registers, the crossing's core state, and the slave's read data, phase, ready, response and op registers. No output port differs.
#. Cones. A second script copies each point's cone from the patched netlist, and cuts it at every net whose structure the database already has (buffers and inverter pairs count as wires), so a cone stops at the released logic that it shares. The sum registers are not copied: each gets one gate at its D pin, an AND2 with the clear register's inverted output, or a NOR2 in place of an inverter that drove D alone, so the adders stay as they are. The new registers take the netlist's names and stand beside a twin of their stage (``issue_read`` for ``issue_clear``, ``holding[n]`` for ``clear_holding[n]``), on the twin's clock leaf and ahead of it in its scan chain. The alias's gate gets a tree shaped as the STATS holding gate's (a BUFx24 root and BUFx16f leaves of up to 20 flops). Gates that then drive nothing are removed.
#. Port buffers. The inverter pairs that release 1.2's repair left on ``scan_in[4]`` and ``scan_in[5]`` are replaced by a BUFx2 at each port, like every other port's, which keeps the chain's polarity.
#. Placement and routing. Only new cells are placed, at the centre of the cells that they connect, and legalized with every start cell locked. The start cells and the port buffers are held from the repairs, which may only add cells and size new ones. The nets whose pins changed are routed again, and the new paths are repaired on their extracted wires to 25 ps of setup, because sign-off read them up to 14 ps worse than the flow at the flow's 5 ps.

The ECO netlist was proved equal to the patched RTL, and release 1.2's netlist failed that proof as it must.

The ECO's own targets, set from the patch before its first layout run, are goals of its sign-off configuration. The patch adds 1,028 cells and the tree six, which leaves room for about 500 repair cells, and it removes about 350.

=====================  =========  ============================================
figure                 target     reason
=====================  =========  ============================================
cells added            1,600      the patch, the tree and the repairs
cells removed          600        dead cones and the scan input inverters
cells resized          0          start cells are held from the repairs
cells moved            0          start cells stay locked
nets rerouted          5,000      the patch's nets and the router's neighbours
=====================  =========  ============================================

Release 1.4: the production base
================================

Release 1.4 is the base for the next tape-out. Its function is exactly release 1.3's, with the read-and-clear in the RTL, and both levels are laid out again from it with spare cells for metal-only ECOs (Floorplan, Spare cells, above) and decap fill. A fix found after tape-out can then be made in metal, and the next tape-out carries no ECO that the source cannot reproduce.

The partition's RTL did not change, so its synthesis is release 1.2's. The top is synthesized from the merged RTL and laid out with no ECO stage. The clocks, modes, budgets, pin maps and pin sides, both outlines, the floorplans, the power grid and the closure method are release 1.3's, with three changes to the flow:

* Spare-cell clusters are inserted after the floorplan and before global placement, fixed, and held from every repair. The partition has 27, on a 21 um lattice over its core. The top has a lattice row along the south strip at a 33 um pitch and clusters wherever a row stretch of the west region is out of 23 um of reach.
* Every free site holds a decap cell, largest first, and filler cells fill only the gaps that no decap fits. In the partition the fill comes after the repairs on the global routes and before the detailed route. The top repairs on its extracted routes, so its fill is the first step of the finish stage, after every repair. Placed behind the top's detailed route, the decap cells' first-metal shapes meet no wire, because signal routes start at M2, and the router's check runs on the filled layout in both flows. The kit's timing libraries hold no decap cell, so no power figure includes their leakage, and no check analyzes dynamic drop.
* The top's flow keeps every port buffer and the net between it and its port from the repairs from placement on, as release 1.3's ECO stage did. The scan ports get a port buffer at their pins when the chains are stitched, so the repair cannot put inverters on ``scan_in`` again.

Every target of release 1.3 holds at both levels, and these are added:

=============================================  =================================================
figure                                         target
=============================================  =================================================
spare cells, each level                        at most 1% of the core area
partition utilization, spare cells counted     at most 53%
spare reach                                    every own-logic cell within 25 um of a complete cluster, the north strip left out
clusters along the south strip                 at most 35 um apart
=============================================  =================================================


Release 1.5: privileged writes by metal-only ECO
================================================

Release 1.5 refuses writes, and reads of ``STATS_CLEAR``, to user transfers (``ahb_hprot[1]`` low), records each refusal in ``STATUS.denied`` and gives ``STATUS`` a revision field that reads 1 (interface specification, section Privilege). It is made as a metal-only ECO on release 1.4's routed top, from the west region's spare cells. Only the metal and via masks from V1 to M5 change, so the base layers, M1 and every mask from V5 up are release 1.4's. The partition, its layout and views, the block's pins and outline, the clocks, budgets, modes and pin order are release 1.4's.

The released sources stay frozen. The RTL, the bench and the reference model of release 1.4 are locked, and the RTL, bench and model changes are patches in ``eco/`` that ``make`` applies to a copy in the build folder, with their own design file and sign-off configuration (``ecru_pgv_eco``) under the top's limits. ``make`` rebuilds release 1.4's databases byte for byte, and a digest check compares their DEF and GDS with those of run release-1.4. The patched RTL is synthesized only as the equivalence check's reference.

The RTL change
--------------

The slave takes ``ahb_hprot[1]`` with the address phase. A user transfer that writes, or that reads the alias (``haddr[15:14]`` = 2'b11), is refused by clearing the transfer's legality, so it takes the slave's existing ERROR path and sends nothing to the core. ``denied`` is a register on ``fabric_clk`` without a clock gate. It is set at the edge that takes a refused transfer, cleared at the edge that takes a privileged ``STATUS`` read of legal size and alignment, and cleared by the slave's synchronized fabric reset. ``STATUS`` returns it in bit 2 and 1 in bits 11:8.

The mapping
-----------

No tool computes the fix. ``scripts/eco_map.py`` defines each net that the fix reads as a function of the slave's ports and registers, finds the nets of release 1.4's final netlist that compute it in a random simulation of 8,192 address phases over the register map, and keeps only nets that are driven by a cell and wired below V5. Where several remain it takes the one whose driver stands nearest the spares that read it. It then connects the spares, prints each changed net's starting layers, and stops on a changed net that reaches V5. A net of release 1.4 that reaches V5 is never taken, so the buffered ``ahb_hwrite`` (on M6) is read through its inverter, and the transfer decode (on M6) through the slave's take condition.

=================  ===========  ====================================================================
tap                net          function
=================  ===========  ====================================================================
address_15, _14    net7, net6   ``ahb_haddr[15]`` and ``[14]`` after their port buffers
read               _09622_      ``ahb_hwrite`` inverted
take               _09423_      a transfer taken: select, ready and ``htrans[1]``, phase neither CORE nor ERROR
status_read        _09615_      a read of ``STATUS``, any size
bad_word           _16488_      the legality check's size and alignment term (``hsize`` not 2, or ``haddr[1:0]`` not 0)
fabric_reset       _09642_      the slave's synchronized fabric reset, active high
=================  ===========  ====================================================================

Seventeen spares of clusters 29, 22 and 27 hold the fix:

===========  ================================================================================================
cluster      spares and what they compute
===========  ================================================================================================
29           BUF, the port buffer of ``ahb_hprot[1]``; INV, the user level; NAND2 and AOI22, the refusal; OR2, the refusal joined to the legality check's size term, which takes that term's load; NOR2, a privileged word access
22           NAND2 and NOR2, a ``STATUS`` read taken out of reset; AND2, a refusal taken; OR2, read data bit 2
27           flop0, ``denied`` (on ``fabric_clk``, in its scan chain as before); INV, ``denied`` from QN; NAND2, the clear; AOI22 and NOR2, the next state with its synchronous reset; AND2 and OR2, read data bits 2 and 8
===========  ================================================================================================

The ``denied`` register is cluster 27's ``flop0``, whose scan link stays below V5, and it keeps its clock, scan enable and scan link. The read data registers of bits 2 and 8 take their D from an OR2 of the old D and the ``STATUS`` terms, which is exact because the old value of both bits is 0 for a ``STATUS`` read. The spares' own ties hold their unused inputs as before, and ``ahb_hprot[1]``'s port buffer is guarded from repairs as every port buffer is. The fix changes 32 nets: 16 new nets, 13 nets that gain a load or lose one to the fix (the taps, the two read data D nets, the legality term, the port net and the flop's QN) and 3 tie nets that lose the inputs that the fix took.

Routing
-------

The router moves neighbours and clock trunks whatever their wire type, and a routed database cannot be lowered to M5. The changed nets are therefore routed in a session of their own, read from the rewired DEF, in which every other net is special wiring with its own shapes. They are routed on M2 to M5 alone and checked for opens, violations and any wire on M1 or via from V5 up, and their routes are spliced into the rewired DEF with every other byte of it kept. The new first vias stand on the cells' M1 pins, and each via's M1 pad lies inside its pin, so the M1 mask does not change. ``scripts/check_masks.py`` compares the streamed layouts of release 1.4 and 1.5 mask by mask, with the cells' shapes merged, and finds exactly M2 to M5 and V1 to V4 changed, eight of the eighteen metal and via masks.

No timing repair was needed. The new paths have at least 400 ps of setup at SS on the slave's 2 ns clock, and their hold is at least 26 ps at FF, so no spare buffer or inverter pair was spent on timing.

Targets
-------

Every figure of release 1.4's target table holds on the ECO'd top with release 1.4's partition, and the ECO's own targets are goals of its sign-off configuration:

=====================  =========  ============================================
figure                 target     reason
=====================  =========  ============================================
cells added            0          a metal-only change
cells removed          0          a metal-only change
cells resized          0          a metal-only change
cells moved            0          a metal-only change, decap and filler too
nets rerouted          32         the nets that the mapping lists as changed
=====================  =========  ============================================

The spare check holds each used spare to the connections that the mapping's list gives and every other spare to its ties. The reach rule is reported on the ECO'd top, where clusters 22, 27 and 29 are no longer complete, and still required on release 1.4's layouts.

Release 1.5.1: release 1.5 signed off
=====================================

Release 1.5.1 keeps release 1.5's layouts byte for byte at both levels, and no RTL, bench or layout script changes. It changes the ECO's sign-off configuration, the hand-off views and the records, so that the block that goes to the chip is signed off and its integration has every view that it needs.

Sign-off's layer item judges the wires, vias and fill on a layer, so each first via (VIA12) that the ECO puts on a cell's M1 pin is an M1 change: 32 nets and 125 vias. M1 stays among the frozen layers, judged on every other net of the top, and the frozen table excepts the 32 changed nets of the committed ECO list, because each new via's M1 pad lies inside its pin and the M1 mask does not change. The table has one except list, which reaches each of its items for those names: the port, pins and pin order of ``ahb_hprot[1]``, and V5 to V9 and M6 to M9 of the 32 nets. The figures (cells added, removed, resized and moved, nets rerouted) do not use it. The ECO's own checks cover that reach: the mask comparison of the streamed layouts (only V1 to V4 and M2 to M5 may change, and the M1 mask must equal the start's) and the pin map. An own check holds the except list to the ECO list's changed nets as equal sets, and sign-off fails an except name that matches no change, so the list cannot go stale.

The digests of release 1.5's ECO'd top (``5_final.def`` and ``5_final.gds``) stand beside release 1.4's, and the layout digest check compares both, so every later build shows that it reproduces both releases.

The hand-off adds a timing view and boundary constraints of the ``shift`` mode at SS, TT and FF, written and read back as the ``func`` views are. ``scan_en`` is held at its mode's value in both modes, so neither view times it. The read-back fails on a port that has a budget and is unconstrained on both sides unless the port is listed with its reason, and the integration notes give ``scan_en``'s arrival and transition at the scan flops' SE pins instead.
