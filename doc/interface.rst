=================================
Ecru-PGV interface specification
=================================

This document gives what you see at the ports and registers of Ecru-PGV: the top ``ecru_pgv`` and its partition ``pgv_port``. The function behind them is in the Ecru-PGV specification. Every interface is valid/ready: a transfer happens on a rising clock edge where both are high. Once valid is high it stays high, with its payload unchanged, until the transfer. Ready may change at any time. Every partition port is synchronous to ``core_clk``.

Partition ports
===============

================  =====  =====  ===========================================================
port              dir    bits   meaning
================  =====  =====  ===========================================================
core_clk          in     1      core clock
core_rst_n        in     1      reset, active low, synchronous to core_clk
scan_en           in     1      scan shift enable
scan_in           in     16     scan chain inputs
scan_out          out    16     scan chain outputs
rx_valid          in     1      RX beat valid
rx_ready          out    1      RX beat accepted
rx_data           in     128    RX data, packed from byte lane 0 (bits 8i+7:8i are lane i)
rx_first          in     1      first beat of a segment
rx_last           in     1      last beat of a segment
rx_error          in     1      frame error, read on the last beat
rx_conn           in     8      connection, read on the first beat
rx_seq            in     32     sequence number of lane 0, read on the first beat
rx_len            in     16     payload length in bytes, read on the first beat
txd_valid         in     1      TX descriptor valid
txd_ready         out    1      TX descriptor accepted
txd_conn          in     8      connection
txd_seq           in     32     sequence number of the first payload byte
txd_len           in     16     payload length in bytes
txp_valid         out    1      TX payload beat valid
txp_ready         in     1      TX payload beat accepted
txp_data          out    128    stream-aligned payload, zero where keep is low
txp_keep          out    16     payload byte lanes
txp_first         out    1      first beat of a descriptor
txp_last          out    1      last beat of a descriptor
txp_csum          out    16     payload checksum, on the last beat, zero on others
vrd_valid         out    1      verdict valid
vrd_ready         in     1      verdict accepted
vrd_conn          out    8      connection of the segment
vrd_seq           out    32     sequence number of the segment (its rx_seq)
vrd_len           out    16     length of the segment (its rx_len)
vrd_new           out    16     new bytes
vrd_retx          out    16     retransmitted bytes
vrd_status        out    3      status bits (see below)
vrd_mismatch      out    1      a payload byte differs from the content
vrd_offset        out    16     offset of the first differing byte from the segment start
vrd_csum          out    16     checksum of the segment's payload
cfg_valid         in     1      configuration request valid
cfg_ready         out    1      configuration request accepted
cfg_op            in     2      0 seed write, 1 window write, 2 and 3 taken with no effect
cfg_conn          in     8      connection
cfg_data          in     64     seed (op 0), or new edge in bits 31:0 (op 1)
stat_valid        out    1      statistics record valid
stat_ready        in     1      statistics record accepted
stat_conn         out    8      connection
stat_new          out    16     new bytes (as vrd_new)
stat_retx         out    16     retransmitted bytes (as vrd_retx)
stat_flags        out    4      bit 0 mismatch, bit 1 rx_error, bit 2 length error, bit 3 not recorded
================  =====  =====  ===========================================================

Verdict status
--------------

====  ==============  =====================================================================
bit   name            set when
====  ==============  =====================================================================
0     rx_error        the segment's last beat had ``rx_error``
1     length          the segment's beats disagree with ``rx_len``
2     not recorded    the segment's data, or part of the window state, was not recorded
====  ==============  =====================================================================

A segment with bit 0 or bit 1 set is dead. Its verdict has ``vrd_new``, ``vrd_retx``, ``vrd_mismatch``, ``vrd_offset`` and ``vrd_csum`` all zero and bit 2 clear, and it leaves the window unchanged. For a live segment, ``vrd_mismatch`` is set when any of its ``rx_len`` payload bytes differs from the content at its sequence number, and ``vrd_offset`` then gives the offset of the first such byte (zero otherwise). Bytes of the last beat beyond ``rx_len`` are ignored. Verdicts leave in the order in which the segments arrived, and a statistics record with the same counts and flags leaves with each verdict.

RX rules
--------

* A first beat is never accepted in the cycle right after another first beat, so ``rx_ready`` is low in the cycle after the block accepts a one-beat segment.
* After a core reset, and after a beat that should start a segment but has ``rx_first`` clear, beats are accepted and dropped until one with ``rx_first`` set. A dropped beat gives no verdict.
* ``rx_ready`` is low while the partition is in reset or clears its memories, and when ``CONTEXTS`` - 1 segment contexts are busy (seven of the partition's eight) or the verdict or statistics outputs are full.
* With ``vrd_ready`` and ``stat_ready`` high and no verdict queued, ``vrd_valid`` rises exactly 8 cycles after the edge that accepts a segment's last beat.

TX rules
--------

* ``txd_ready`` is low in the cycle after a descriptor is accepted, while the partition is in reset or clears its memories, when its descriptor queue (two entries) is full, and while more than five beats of accepted descriptors wait to be issued. The last condition bounds the time from a descriptor to its first beat, and it still keeps the payload continuous.
* Beats of one descriptor leave in stream order, the first with ``txp_first`` and the last with ``txp_last``, and descriptors leave in the order accepted. With ``txp_ready`` high, the first beat leaves at most 12 cycles after its descriptor is accepted.
* A packet engine that sees ``txp_first`` while it holds an unfinished segment (after a core reset of this block) drops that segment.

Configuration and statistics ports
----------------------------------

A seed write sets the connection's seed in both the TX and RX copies. A window write sets the connection's edge to ``cfg_data[31:0]`` and empties its ranges. Requests are applied in the order offered. A request is written to its macros while it is offered, and ``cfg_ready`` takes it in the cycle after its last write, so ``cfg_ready`` is low while no request is offered and while the partition is in reset or clears its memories. A verdict and its statistics record are offered together and each is held until taken, so a record that can't leave holds back the verdicts, a verdict that can't leave holds back the records, and either then holds back ``rx_ready``.

Top ports
=========

The top has the partition's RX, TX descriptor, TX payload and verdict ports once for each port ``p`` from 0 to 3, named ``rx_p<p>_*``, ``txd_p<p>_*``, ``txp_p<p>_*`` and ``vrd_p<p>_*`` (for example ``rx_p2_data[127:0]``), with the same meaning. The configuration and statistics ports are inside the top. The other ports are:

==================  =====  =====  ===========================================================
port                dir    bits   meaning
==================  =====  =====  ===========================================================
core_clk            in     1      core clock, 941 ps
fabric_clk          in     1      fabric clock, 2.0 ns, asynchronous to core_clk
core_rst_n          in     1      core reset, active low, asynchronous
fabric_rst_n        in     1      fabric reset, active low, asynchronous
ahb_hsel            in     1      slave select
ahb_haddr           in     16     byte address
ahb_htrans          in     2      transfer type
ahb_hwrite          in     1      write
ahb_hsize           in     3      transfer size; only 2 (word) is legal
ahb_hburst          in     3      burst type, ignored
ahb_hprot           in     4      protection; bit 1 (privileged) is read, bits 3:2 and 0 are ignored
ahb_hwdata          in     32     write data
ahb_hready          in     1      previous transfer complete
ahb_hrdata          out    32     read data
ahb_hreadyout       out    1      transfer complete
ahb_hresp           out    1      1 for ERROR
scan_en             in     1      scan shift enable for the block
scan_in             in     8      the top's own chain inputs
scan_out            out    8      the top's own chain outputs
scan_p<p>_in        in     16     partition p's chain inputs
scan_p<p>_out       out    16     partition p's chain outputs
==================  =====  =====  ===========================================================

AHB-Lite slave
==============

The slave runs on ``fabric_clk``. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. The slave answers an ERROR in two cycles (``hreadyout`` low with ``hresp`` high, then both high) to a transfer with ``hsize`` other than 2, an address that is not word-aligned or not in the map, a read of a write-only register, a write of a read-only one, and an access that needs the core side while the core is in reset or clearing its memories (``STATUS.core_ready`` low). Read data is zero on an ERROR.

Privilege
---------

From release 1.5 the slave reads ``ahb_hprot[1]``, AHB-Lite's HPROT[1] (1 privileged, 0 user), with the address phase, as it reads ``ahb_haddr``. A user transfer (``ahb_hprot[1]`` low) that writes, to any address, or that reads any word of ``STATS_CLEAR`` is refused: the slave answers ERROR in two cycles with zero read data in the last cycle, sends nothing to the core side, writes nothing (``SEED_LOW`` included) and clears nothing. A user read of ``ID``, ``STATUS``, ``SEED_LOW`` or ``STATS`` is answered as a privileged one, and so is any other user read (an unmapped or write-only address still gets ERROR, by the rules above, and is not a refusal). Every privileged transfer is answered as in release 1.4. ``ahb_hprot[3:2]``, ``ahb_hprot[0]`` and ``ahb_hburst`` stay ignored.

The edge that takes a refused transfer sets ``STATUS.denied`` (bit 2), whether or not another rule (``hsize``, alignment, a read-only register, an unmapped address, ``core_ready`` low) would have refused the transfer too. Every ``STATUS`` read answered OKAY returns the bit. A privileged ``STATUS`` read answered OKAY clears it at the edge that takes the read, which is the edge that loads the read data, so the read returns 1 and the bit is 0 afterwards, and each refusal reaches one privileged reader. A user ``STATUS`` read returns the bit and leaves it set, and a ``STATUS`` access answered ERROR (a byte or halfword read, a write) leaves it as it is, apart from a user write, which is itself refused and sets it. A fabric reset clears the bit; a core reset leaves it. A refusal and a ``STATUS`` read never meet at one edge, because the slave takes one transfer at a time.

While its fabric reset is asserted, the slave drives ``hreadyout`` low and takes no transfer. This departs from AHB-Lite, which asks a slave to hold HREADYOUT high in reset. It is harmless to the bus, because after a reset the interconnect selects its default slave, so the low level reaches the bus only through a data phase that has selected this slave. The slave takes no transfer at the first three fabric_clk edges after ``fabric_rst_n`` rises (four when its synchronizer resolves late) and raises ``hreadyout`` at the next edge, so a transfer whose address phase waits on ``hreadyout`` is taken then and answered normally. A transfer whose address phase the bus accepts on another slave's HREADY in those cycles is not taken, and its data phase ends with OKAY and no effect, so the fabric master must not address the block in the first four fabric_clk cycles after the release unless ``hreadyout`` drives its HREADY.

Register map
------------

The map below is the block's from release 1.5. Release 1.3 added the ``STATS_CLEAR`` alias, a read that returns a counter and clears it in one step, and a block of release 1.2 answers ERROR to every access from 0xC000 up, so no access of release 1.2 changes meaning. Release 1.5 adds ``STATUS.denied`` and ``STATUS.revision``, and refuses some user transfers (section Privilege).

================================  ======  ====================================================
address                           access  register
================================  ======  ====================================================
0x0000                            RO      ID, reads 0x50475631
0x0004                            RO      STATUS: bit 0 core_ready, bit 1 busy, bit 2 denied, bits 11:8 revision
0x0010                            RW      SEED_LOW: low half of the next seed
0x2000 + 0x800p + 8c              WO      SEED(p, c) low word: writes SEED_LOW
0x2004 + 0x800p + 8c              WO      SEED(p, c) high word: writes seed {data, SEED_LOW}
0x4000 + 0x400p + 4c              WO      WINDOW(p, c): sets the edge to the data, empties both ranges
0x8000 + 0x1000p + 16c + 4w       RO      STATS(p, c) word w, w = 0 to 3
0xC000 + 0x1000p + 16c + 4w       RO      STATS_CLEAR(p, c) word w, w = 0 to 3, reads and clears the counter
================================  ======  ====================================================

Here ``p`` is the port (0 to 3) and ``c`` the connection (0 to 255). ``core_ready`` is high when the core side is out of reset and its memories are clear, as seen through the crossing. ``busy`` is high from an access that needs the core until the crossing is idle again, up to three fabric_clk edges after the access completes (four when the crossing's synchronizers resolve late). ``denied`` is set by a refused user transfer and cleared by a privileged ``STATUS`` read answered OKAY (section Privilege). ``revision`` reads 1 from release 1.5; releases up to 1.4 read 0 there and have no ``denied`` bit, so software tells them apart by these bits. Every other ``STATUS`` bit reads 0. ``SEED_LOW`` and the low word of every ``SEED`` address write the same register, and a fabric reset clears it.

A write of a ``SEED`` high word or of a ``WINDOW`` register completes (``hreadyout`` high) when the core side has taken the request, which is a few cycles of each clock. A read of ``STATS`` word 0 copies all 128 bits of the counter into a holding register in one bank slot and returns bits 31:0. Words 1 to 3 return bits 63:32, 95:64 and 127:96 of the holding register, whichever counter word 0 last read. They need no core side, so they answer OKAY while ``core_ready`` is low, and a fabric reset clears the holding register. The read of word 0 completes when the data has come back from the core side.

A read of ``STATS_CLEAR`` word 0 reads the counter as a read of ``STATS`` word 0 does and, in the same bank slot, writes zero to it. It copies all 128 bits into the alias's own holding register, returns bits 31:0 and completes when the data has come back from the core side. Words 1 to 3 return bits 63:32, 95:64 and 127:96 of the alias's holding register. Like the ``STATS`` words they need no core side, so they answer OKAY while ``core_ready`` is low, and a fabric reset clears the register. Every record of the connection is counted exactly once, either in the value that word 0 returns or in the counter afterwards, so software that polls with ``STATS_CLEAR`` keeps no earlier values and handles no wrap of its own. A clear takes the same bank slot as a read, so at the maximum segment rate each poll with it costs the same RX beats as a poll with ``STATS``.

The two holding registers are separate. A plain ``STATS`` read between a clear's word 0 and its word 3 (a debugger's, say) returns correct data and leaves the alias's holding register unchanged, and a ``STATS_CLEAR`` read leaves the ``STATS`` holding register unchanged. The slave answers ERROR, and clears nothing, to a write of the alias, an ``hsize`` other than 2, an address that is not word-aligned, and a read of word 0 while ``core_ready`` is low. A word 0 read answered ERROR leaves its holding register unchanged.

The block has one alias holding register, so one agent must own ``STATS_CLEAR``. Another agent's word 0 between your word 0 and your word 3 replaces the value that you have not yet read, so bits 127:32 of the counts that your clear took are lost.

Counter fields
--------------

==========  ==============================  ============================
bits        field                           at the limit
==========  ==============================  ============================
47:0        new bytes                       wraps
79:48       retransmitted bytes             wraps
103:80      segments (verdicts)             wraps
111:104     segments with a mismatch        saturates at 255
119:112     dead segments (error, length)   saturates at 255
127:120     segments not recorded           saturates at 255
==========  ==============================  ============================

Every counter is zero after a core reset. Records of one port update its counters in verdict order.

Conflicts and ordering
======================

==========================================================  =============================================================================
case                                                        outcome
==========================================================  =============================================================================
seed write for a connection with segments in flight         a segment or descriptor accepted 64 or more core cycles after the AHB write completes uses the new seed; one accepted earlier may use either seed, and its verdict or payload is computed entirely with one of them
window write for a connection with segments in flight       no segment whose context is live when the write lands writes back; segments accepted 64 or more core cycles after the AHB write completes see the written state; earlier ones may be classified against either state
window write against a write-back                           the configuration write goes first, and the superseded write-back is dropped
AHB read of a counter under traffic                         the 128 bits are one snapshot, taken between the read's address phase and its completion; it includes every record whose verdict left 64 or more core cycles before the address phase, and it can include the record of a verdict that is still offered
back-to-back segments of one connection                     each segment is classified against the state that every earlier segment left, at any spacing the RX rules allow
records of one connection in consecutive cycles             every record is counted once, in order
records of a connection just before and just after a clear  every record is counted once, either in the value that the clear returns or in the counter after it, and the value is a snapshot as for a read
``STATS`` read between a clear's word 0 and its word 3      both return correct data, and the alias's holding register keeps the cleared value
two clears of one connection                                the second returns exactly the records that arrived after the first
clear request crossing to the core                          it is sent as op 3, a read, and never reaches a partition's ``cfg_op``
two requests to the core                                    the slave holds the second in wait states until the first is taken; requests to one port are applied in AHB order
user write, or user read of ``STATS_CLEAR``                 refused: ERROR in two cycles, zero read data, nothing sent to the core, nothing written or cleared, ``STATUS.denied`` set
refusal that meets another ERROR cause                      ERROR, as for either cause alone, and ``STATUS.denied`` is set
user ``STATUS`` read with ``denied`` set                    OKAY, returns bit 2 set, and the bit stays set
privileged ``STATUS`` read with ``denied`` set              OKAY, returns bit 2 set, and the bit is clear from the edge that takes the read
``STATUS`` access answered ERROR                            zero read data, and ``denied`` unchanged (a user write sets it, as every refusal does)
refused transfer between a clear's word 0 and its word 3    nothing changes but ``denied``: the alias's holding register keeps the cleared value, and a user read of words 1 to 3 is itself refused
==========================================================  =============================================================================

Resets
======

Each reset must be held low for at least 32 ns (16 fabric_clk periods), with both clocks running.

=====================  =========================================================================================
reset                  effect
=====================  =========================================================================================
core_rst_n alone       Clears every core-side register and, after the release, every memory (seeds zero, windows with edge 0 and empty ranges, counters zero), which takes 256 cycles. Port p's ready and valid outputs go low p + 3 core_clk edges after ``core_rst_n`` falls (one more when its synchronizer resolves late), a transfer still completes at that edge, and traffic that has not left by then is lost. The crossing's fabric half sees the core reset and ends a transfer waiting on the core with ERROR; a write that ends so may or may not have taken effect, and the clearing erases it. Later accesses that need the core get ERROR until ``STATUS.core_ready`` is high. Fabric-side registers keep their values, ``STATUS.denied`` included. A ``STATS_CLEAR`` word 0 that the reset catches before the core side has taken it, or while its data is on the way back, ends with ERROR, or with OKAY and the counter's value if the data crossed first, and the counter is zero after the clearing in either case. A reset between a clear's word 0 and its word 3 leaves words 1 to 3 answering OKAY with the held value, because the alias's holding register is on the fabric side.
fabric_rst_n alone     Clears the AHB slave, ``SEED_LOW`` and ``STATUS.denied``. The slave still takes transfers at the first three fabric_clk edges after ``fabric_rst_n`` falls and is in reset from the fourth (one later when its synchronizer resolves late). A data phase that ends at that edge is answered as usual, though a ``SEED_LOW`` write there is lost to the clearing, and one still open then is cut and ends after the release with OKAY and zero read data. Core traffic, seeds, windows and counters are untouched. A request in flight to the core either completes there or is never applied, and no request is applied twice or invented. A counter read in flight is dropped. A ``STATS_CLEAR`` word 0 that the reset cuts before the core side has taken it is never applied, and the counter keeps its counts. Once the core side has taken it, the counter is cleared and the value is dropped with the response, so those counts are lost. A reset between a clear's word 0 and its word 3 clears the alias's holding register, so words 1 to 3 then read zero and bits 127:32 of the cleared value are lost.
both                   Both of the above.
=====================  =========================================================================================

Each half of the crossing stays in reset while either reset is asserted, and clears its outgoing handshake only after the other half has confirmed, through a synchronizer, that it is in reset too. A request is taken only on a fresh request level seen after both halves left reset, so neither a reset alone nor the order in which the two synchronizers settle can replay or invent a request.

No port accepts a transfer while the logic behind it is in reset. In the first cycle after a reset is released, every ready output is low, ``ahb_hreadyout`` included (RX, TX descriptor and configuration ready stay low until the memories are clear). A transfer offered to the AHB slave in its first fabric_clk cycle after the release is held in wait states until the slave leaves reset and is then answered normally, with ERROR for any access that needs the core while ``STATUS.core_ready`` is low. A partition holds its ready and valid outputs low in every cycle in which its ``core_rst_n`` input is low, so no transfer completes on the edge that applies its reset.

After a fabric reset alone, ``STATUS.core_ready`` is also low in the slave's first cycles, because the crossing leaves its reset only after its core half has seen the release through one synchronizer, left its own reset, and reported that back through another. The slave and the crossing take the release from the same register, so the pin's own synchronizer delays both alike. The slave takes its first transfer at the fifth fabric_clk edge after ``fabric_rst_n`` rises. An address phase at the eighth edge or later finds ``core_ready`` high when both synchronizers of the crossing resolve in their first cycle, as they do in simulation. Each of them that resolves a cycle late can move that one edge later, to the tenth edge at most. At the stated clock periods this holds at every phase of the two clocks, so an access that needs the core with its address phase at the fifth, sixth or seventh edge is always answered ERROR.

A ``STATS_CLEAR`` word 0 offered in the first cycle after a fabric reset alone is therefore answered ERROR in two cycles with zero read data. It clears nothing, so the counter keeps its counts, and the alias's holding register keeps the zero that the reset wrote, so words 1 to 3 behind it answer OKAY with zero. After a core reset, alone or with the fabric reset, word 0 answers ERROR too, because the memories are still clearing. Read ``STATUS`` until ``core_ready`` is high before your first access that needs the core.

A user transfer offered in the first cycle after either reset is held in wait states like any other and, once taken, is refused if it writes or reads ``STATS_CLEAR``, and sets ``STATUS.denied``. A refused write that needs the core answers ERROR whether or not ``core_ready`` is high, and a user read answers as a privileged one. After a core reset alone ``denied`` keeps the value that it had; after a fabric reset it is 0 until the next refusal.
