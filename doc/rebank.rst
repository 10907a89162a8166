=====================
Ecru-PGV rebank note
=====================

The memory release withdrew the fakeram_256x128 shape, on which the window state and the statistics were planned. Both stores now sit on the released fakeram_256x64 shape, with the same connections, bits and one-cycle read latency. No netlist of the block contains the withdrawn shape: the build copies the platform's macro views without it, so an instance of it can't link.

Shapes
======

===============  ==================  =============  ==============
shape            size (um)           words x bits   status
===============  ==================  =============  ==============
fakeram_256x128  16.72 x 84.0        256 x 128      withdrawn
fakeram_256x64   16.72 x 42.0        256 x 64       released, used
===============  ==================  =============  ==============

Macro counts
============

======================  =============  ===========================  ===========================  ===========
store                   bits           before the release           after the release            instances
======================  =============  ===========================  ===========================  ===========
seed table, TX copy     256 x 64       1 x 256x64 per partition     1 x 256x64 per partition     4
seed table, RX copy     256 x 64       1 x 256x64 per partition     1 x 256x64 per partition     4
window state            256 x 128      1 x 256x128 per partition    2 x 256x64 per partition     8
statistics              1,024 x 128    4 x 256x128 at the top       8 x 256x64 at the top        8
all                                    8 x 256x64 + 8 x 256x128     24 x 256x64                  24
======================  =============  ===========================  ===========================  ===========

How the bits are split
======================

A window-state word is 128 bits at one address. ``u_window_lo`` holds bits 63:0 and ``u_window_hi`` bits 127:64, and both macros are read and written together, so a word is never torn and the read latency stays one cycle. The word holds the 32-bit in-order edge and the low 24 bits of each end of the two out-of-order ranges (the Ecru-PGV specification, section Window tracker).

A statistics counter is 128 bits. ``u_stats_p<p>_lo`` holds bits 63:0 and ``u_stats_p<p>_hi`` bits 127:64 of port ``p``'s counters, again at one address and in one slot.

Area and floorplan
==================

Two 256x64 macros take the same area as one 256x128 (1,404 um2), so the slot and the partition outline keep their size. A partition now has four macros of 42 um height in place of three, placed as two columns of two (window macros at the west edge, seed copies at the east edge), which leaves the centre of the partition, where RX pins run north to south, free of macros.
