release-1.4: make signoff with the release bars and make handoff from a fresh clone
===================================================================================

The release run was made at commit 271b402 (later commits differ in CI steps, documents and records only), in a
fresh clone whose ``build/`` was a link to an empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` synthesized both levels from the merged RTL, took them through layout to GDS with the spare
clusters and the decap fill, ran the sign-off runs of ``pgv_port`` and ``ecru_pgv`` under sign-off's release bars,
and then the project's own checks. It ended with exit 0 after 4,028 s (67 minutes), and ``make
handoff`` took 73 s more. The final DEF and GDS of both levels are byte for byte those of the development
runs pgv_port-route-9 and ecru_pgv-route-7, so those records hold the causes behind the figures. A CI run of
``.ci/run`` on a clean clone of commit ecdb467 with an empty HOME, beside this run, passed 15 of 15 steps in 1,639 s
of step time; the top's lock, design, bench, coverage and mutants step took 677 s against its 1,500 s limit.

Release 1.4 is signed off: both levels end SIGNOFF PASS under the release bars, with nothing open in
``signoff/pending``, and sign-off's record check found every main figure within 2% of the figures recorded (the
top's renewed from ecru_pgv-route-7). The project's own checks passed, and the hand-off read-back passed at every
port.

The two runs::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pgv_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2017 s
            note: survivor 8 (all): rtl/pgv_slice.sv:63: u_verdict_arb.g_port[0].g_span[0].u_slice.rst_n stuck at 1 ...
            note: survivor 17 (all): rtl/pgv_sync.sv:17: 'stage[index-1]' stuck at 1, in the logic of u_cdc.u_fabric_held_sync.stage
            note: survivor 32 (all): rtl/pgv_front.sv:801: u_port3.u_front.seed_tx_grant stuck at 0 in '~seed_tx_grant' ...
            note: survivor 100 (control): rtl/pgv_sync.sv:21: bit 0 of a constant inverted in 'stage[STAGES-1]' ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ecru_pgv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks::

    xcheck: PASS
    scan_shift: PASS, 16 chains of build/pgv_port/final.v shift as stitched
    scan_shift: PASS, 8 chains of build/ecru_pgv/5_final.v shift as stitched
    check_shapes: PASS, no fakeram_256x128 in 2 files
    check_slvt: PASS, SLVT within 32% in 2 files
    check_macro_clocks: PASS, 12 SRAMs in 2 netlists, each clocked by its wrapper's gate through one buffer
    pin_map: build/ecru_pgv/5_final.def (690 x 115 um) against flow/ecru_pgv/pins.map: 2394 pins in the map, 0 differences
    check_channels: PASS
    check_north_strip: PASS
    check_spares: pgv_port: 27 clusters, 27 complete
    check_spares: pgv_port: 405 spare cells, 55.51 um2, 0.396% of the 14,000.2 um2 core
    check_spares: pgv_port: 27732 cells of the own logic, the farthest 20.55 um from a cluster (hold3883)
    check_spares: ecru_pgv: 450 spare cells, 61.67 um2, 0.079% of the 78,304.8 um2 core
    check_spares: ecru_pgv: 22301 cells of the own logic, the farthest 22.71 um from a cluster (_22114_)
    check_spares: ecru_pgv: 21 clusters in the south strip, at most 34.56 um apart
    run_spare_inputs: PASS, the good layouts passed and all 36 bad layouts were rejected
    flat: pass func slow: setup 12.0 ps at u_port3/u_tx_csum.total[7]$_SDFFE_PP0P_/D, hold 22.3 ps ...
    flat: pass func fast: setup 240.4 ps at vrd_p1_seq[22], hold 7.8 ps at u_port2/u_ver_lanes.g_stage[0].g_key.key_q[12]$_DFF_P_/SI
    flat timing: no negative slack
    signoff: every part passed
    exit 0 after 4028 s

The proof of the partition's final netlist, spare flops included, against the RTL passed, and its bad input (two
swapped next states) was rejected.

Release 1.3 against release 1.4
-------------------------------

The top of release 1.3 is the ECO'd top (``ecru_pgv_eco``); its partition is release 1.2's.

=======================================  ============================  ============================
figure                                   release-1.3 (4b9d2d6)         release-1.4 (271b402)
=======================================  ============================  ============================
verdict, partition / top                 SIGNOFF PASS / SIGNOFF PASS   SIGNOFF PASS / SIGNOFF PASS
function                                 STATS read, STATS_CLEAR       the same, from the RTL
                                         (ECO patch)
partition setup SS / hold FF             +17.7 / +7.5 ps               +19.0 / +7.6 ps
top setup WNS, SS / TT / FF              +31.0 / +161.1 / +225.0 ps    +43.9 / +188.5 / +249.9 ps
top hold WNS, FF / TT / SS               +8.4 / +20.2 / +31.9 ps       +7.8 / +18.7 / +29.4 ps
top shift mode, setup SS / hold FF       +245.3 / +8.4 ps              +182.3 / +7.8 ps
flat timing, setup SS / hold FF          +12.5 / +7.3 ps               +12.0 / +7.8 ps
port skew, core_clk at SS                22.0 ps                       24.8 ps
power at TT, block / partition           105.9 / 19.1 mW               106.0 / 19.2 mW
static IR drop, top / partition          0.86% / 0.10%                 0.86% / 0.12%
partition utilization                    52.0%                         52.3%, spare cells counted
partition placed cells / area            27,843 / 4,469 um2            28,137 / 4,509 um2
top cells, synthesized / placed          16,311 / 23,531               16,332 / 23,507
top cell area                            3,982 um2                     3,985 um2
functional hold buffers, block           4,495 (355 + 4 x 1,035)       4,980 (200 + 4 x 1,195)
SLVT, partition / top                    22.9% / 2.0%                  13.5% / 4.5%
spare clusters, partition / top          none                          27 / 30 (405 / 450 cells)
spare cells, share of the core           none                          0.40% / 0.08% (at most 1%)
farthest own-logic cell from a cluster   -                             20.6 / 22.7 um (at most 25)
south strip cluster spacing              -                             at most 34.6 um (at most 35)
decap cells, partition / top             none                          26,413 / 32,970
decap area, partition / top              none                          5,761.9 / 7,766.5 um2
filler cells, partition / top            214,959 / 281,632             16,319 / 15,214
top mutants caught, all / control        27 of 30 / 19 of 20           27 of 30 / 19 of 20
coverage, top lines / branches           100% / 99.5%                  100% / 99.5%
bench runs                               10 (ECO configuration)        8 (the read-and-clear runs folded)
hand-off read-back, worst port           3.4 ps                        4.4 ps
=======================================  ============================  ============================

The decap cells are spacers in the kit's LEF with no timing library, so the power figures hold none of their
leakage, and no check analyzes dynamic drop. The spare cells' leakage is in the power figures.

The top's setup at SS is 12.9 ps above the ECO'd top's, whose worst path ran into a sum register through the zero
gate that the ECO had put at its D pin. In release 1.4 the zero is synthesized with the rest of the statistics logic,
and the flow's worst paths on the extracted routes end at verdict outputs (``vrd_p0_seq[20]``, +29.1 ps in the
flow's own timing). The top's hold at FF fell 0.6 ps. The partition's functional hold buffers rose from 1,035 to
1,195 with its new layout; their cause was not traced.

The bench compared with release 1.3's patched bench (``git diff 2bb35b0 271b402 -- tb/ecru_pgv_tb.sv``): every
check stays. Two were widened (the check of a clear in the first cycle after a reset now holds a fabric reset alone
to ERROR as well, and the fabric reset sweep's check of both outcomes now runs in the short run too), one loop was
rewritten for the four-state simulator, and the three read-and-clear runs became one (``+test=clear_all``).

Hand-off
--------

``make handoff`` wrote the views from both levels' final layouts, which hold the spare and the decap cells. Both
netlists held the GDS's instances master by master, and the SPEF annotated every net of two or more pins. The view
session compared the hold tables of 1,117 inputs at each corner with the timer and moved none (release 1.3 moved 12
at SS and TT and 4 at FF). The timing read-back passed at every corner::

    timing: SS: worst setup difference -4.0 ps at ahb_hrdata[31]
    timing: SS: worst hold difference -3.6 ps at ahb_hwdata[30]
    timing: pass
    timing: TT: worst setup difference -4.4 ps at ahb_hrdata[31]
    timing: TT: worst hold difference -4.0 ps at ahb_hwdata[30]
    timing: pass
    timing: FF: worst setup difference -3.7 ps at scan_out[7]
    timing: FF: worst hold difference -3.3 ps at ahb_hsize[0]
    timing: pass

The top's flow kept 2,383 port buffers and their port nets from its repairs from placement on, and the scan ports have
BUFx2 port buffers at their pins.

Not run or not checked: the hand-off view session's stop conditions on bad inputs; the bench's four-state runs
(``make bench-four-state``, 8 of 8 passed) and its bad input of a clear after a fabric reset came in with commit
271b402 and ran in CI, not inside ``make signoff``.
