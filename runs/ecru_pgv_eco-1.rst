ecru_pgv_eco-1 to eco-3: release 1.3's ECO on release 1.2's routed top
=======================================================================

Each run was ``make gds-ecru_pgv_eco THREADS=8`` on a build whose release 1.2 layouts equal run release-1.2's
digests, followed by the ECO configuration's sign-off run. The patch is the same in all three: 566 patch points,
109 new registers and gates (96 ``clear_holding`` flops, 12 clear flops, one clock gate), 917 new gates of which
512 zero the sum registers, and 341 dead cells swept. The runs differ in how the new cells are placed and repaired.

eco-1
-----

The first run moved 13 start cells by 0.05 to 0.32 um and left the new port buffers at the centre of their nets.
Sign-off's frozen item failed on the moves::

    fail placement: 13 changes: _16569_ (was 161.406 10.26 MY, is 161.514 10.26 MY), _17505_ (...) and 8 more

The start cells were locked only around the ECO's own legalization. The repair on the extracted wires legalizes
again, and that moved the 13 cells beside its new buffers. Setup at SS was +4.8 ps, on the path from
``scan_in[5]`` to its first flop's scan input: the new BUFx2 stood 52 um from its port, at the centre of the net,
and drove the rest of it alone. The flow read that path 14 ps better than sign-off, so its repair, at the flow's
5 ps margin, left it.

eco-2
-----

The start cells now stay locked from the ECO's first legalization to the end of its repairs, and the repairs aim
at 25 ps of setup on the ECO's paths, where the flow keeps 5 ps. Sign-off's frozen item passed with no cell
moved or resized. Setup at SS came back to +36.4 ps. The hand-off read-back of this layout failed at
``scan_in[4]`` (-19.6 ps of setup, +15.6 ps of hold against flat timing at SS): its port buffer still stood 44 um
from the port, so the view lumped that wire on your driver, and the repair had put a buffer between
``scan_in[5]`` and its port buffer.

eco-3
-----

Each port buffer now stands at its port, and the port's net is held from the repairs, which buffer the rest of
the net instead. The hand-off read-back passed at every port and corner (worst difference 3.4 ps at SS).

Figures
-------

Sign-off figures of the three runs against release 1.2's top (ecru_pgv-route-6, the layout of run release-1.2):

============================  =======================  =======================  =======================  =======================
figure                        release 1.2              eco-1                    eco-2                    eco-3
============================  =======================  =======================  =======================  =======================
setup WNS, SS / TT / FF       +40.9 / +174.1 / +241.6  +4.8 / +150.0 / +221.7   +36.4 / +175.2 / +241.8  +31.0 / +161.1 / +225.0
hold WNS, FF / TT / SS        +8.1 / +18.7 / +26.9     +9.1 / +18.6 / +26.7     +9.3 / +18.6 / +26.7     +8.4 / +20.2 / +31.9
shift setup SS / hold FF      +260.6 / +8.1            +202.6 / +9.1            +244.2 / +9.3            +245.3 / +8.4
port skew, core_clk at SS     21.3 ps                  21.9 ps                  21.9 ps                  22.0 ps
power at TT, workload         105.8 mW                 105.9 mW                 105.9 mW                 105.9 mW
static IR drop, worst rail    0.86%                    0.86%                    0.86%                    0.86%
cells added / removed         -                        1,173 / 345              1,190 / 345              1,195 / 345
cells moved / resized         -                        13 / 0                   0 / 0                    0 / 0
nets rerouted                 -                        3,005                    3,022                    3,012
placed cells, cell area       22,681, 3,871 um2        23,509, 3,979 um2        23,526, 3,981 um2        23,531, 3,982 um2
wire length                   303,578 um               312,239 um               312,382 um               312,347 um
============================  =======================  =======================  =======================  =======================

eco-3 was a whole sign-off run with ``--record``, which wrote the ECO configuration's figures to
``runs/signoff.csv``. It ended SIGNOFF PASS with 31 checks passed and none open: the patched bench's ten runs,
line and branch coverage, 27 of 30 drawn mutants and 19 of 20 control mutants caught, gate simulation, the frozen
table, the own targets (1,195 cells added of 1,600, 345 removed of 600, none moved or resized, 3,012 nets
rerouted of 5,000), DRC and LVS. Its worst setup path at SS is a sum register's input behind its new AND2
(+31.0 ps), 9.9 ps below release 1.2's worst. The three surviving drawn mutants and the control mutant are in
unpatched modules, of the kinds that the README lists for release 1.2 (a slice's reset into its clock gate's
force-open, and the fabric-held synchronizer's stages).

The own checks on eco-3's layout passed: the scan shift through all eight chains of the ECO netlist (seven
core_clk chains of 892 to 900 flops and the fabric_clk chain of 365), the four-state reset check of the patched
RTL, flat timing across both levels (setup +12.5 ps at SS, on the partition's path as in release 1.2, hold
+7.3 ps at FF on the partition's scan link), SLVT, SRAM clocks, the pin map, the channels and the north strip, and the proof of the ECO
netlist against the patched RTL, whose bad input (release 1.2's netlist) was rejected. The hand-off read-back of
eco-3 passed at every port and corner.
