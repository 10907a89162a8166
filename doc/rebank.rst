=====================
Ecru-PGV rebank note
=====================

The memory release withdrew the fakeram_256x128 shape, on which the window state and the statistics were planned. Both stores now sit on the released fakeram_256x64 shape, with the same connections, bits and one-cycle read latency. The build copies the platform's macro views without the withdrawn shape, so an instance of it can't link, and neither final layout contains one.

Shapes
======

=================  ============  ==========  ============  ======================  ==========
shape              size (um)     area (um2)  words x bits  read data               status
=================  ============  ==========  ============  ======================  ==========
fakeram_256x128    16.72 x 84.0  1,404       256 x 128     one cycle, 218 ps       withdrawn
fakeram_256x64     16.72 x 42.0  702         256 x 64      one cycle, 218 ps       released
=================  ============  ==========  ============  ======================  ==========

Both shapes are single-port and return read data one cycle after the address edge. The 218 ps is the clock-to-output of their typical views, the only views that either shape has.

Stores
======

=======================  ================  ===============================  ===========================  =============
store                    bits              withdrawn plan                   released plan                read latency
=======================  ================  ===============================  ===========================  =============
window state             256 x 128         1 x 256x128 in each partition    2 x 256x64 in each           one cycle
                         per partition                                      partition, one address
statistics               1,024 x 128       4 x 256x128 at the top           8 x 256x64 at the top,       one cycle
                                                                            two per port
seed tables (unchanged)  2 x 256 x 64      2 x 256x64 in each partition     2 x 256x64 in each           one cycle
                         per partition                                      partition
all                                        16 macros (8 of each shape)      24 macros of one shape
=======================  ================  ===============================  ===========================  =============

A window-state word is 128 bits at one address. ``u_window_lo`` holds bits 63:0 and ``u_window_hi`` bits 127:64, and both macros are read and written together in the same slot, so a word is never torn and the RX pipeline keeps its timing (address captured at edge 1 of a first beat, state registered at edge 2). A statistics counter is 128 bits as well, with ``u_stats_p<p>_lo`` holding bits 63:0 and ``u_stats_p<p>_hi`` bits 127:64 of port ``p``'s counters, again at one address. A counter update is a read-modify-write in two of the bank's slots, as planned. The field layouts are in the Ecru-PGV specification, section Window tracker, and the Ecru-PGV interface specification, section Counter fields.

Final layouts
=============

The final DEFs of runs ecru_pgv-route-6 (the top) and pgv_port-route-8 (the partition) hold 8 fakeram_256x64 at the top and 4 in each of the 4 partitions, 24 in all, and no fakeram_256x128, counted from the placed instances of each DEF.

Two 256x64 macros take the same area as one 256x128, so the rebank left the slot and the partition outline at their planned size. Release 1.2 later grew the partition's outline at its south edge to 143 x 98.82 um for a larger core, and the macros keep the arrangement below, moved to the core's new one-row margin. A partition has four macros of 42 um height in place of three, placed as two columns of two: the window macros at its west edge, mirrored so that their pins face east, and the seed copies at its east edge. This leaves the centre of the partition, where the RX pins run north to south, free of macros. At the top, each statistics bank's pair faces a channel between its two macros, where the bank's logic sits.

Since release 1.0 each macro is clocked through a clock gate in its wrapper that opens only in a cycle that accesses the macro, and in scan shift, which leaves the connections, bits and read latency above as they were.

The SRAM timing at SS and FF is the typical view with a 10% derate, late and early, so every path into or out of a macro is an estimate at those corners, with either shape.
