release-1.5.1: make signoff with the release bars and make handoff from a fresh clone
=====================================================================================

The release run was made at commit 052c26b (later commits differ in documents and records only), in a fresh clone
whose ``build/`` was a link to an empty folder::

    make signoff THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=12

``make signoff`` synthesized both levels, took them through layout to GDS as release 1.4, applied release 1.5's ECO
to the top, ran the sign-off runs of ``pgv_port``, ``ecru_pgv`` (release 1.4's top) and ``ecru_pgv_eco`` (release
1.5's ECO'd top) under sign-off's release bars, and then the project's own checks of both tops. It ended with exit
0 after 4,799 s (80 minutes), and ``make handoff`` ended with exit 0 after 87 s. A CI run of ``.ci/run`` on a
clean clone of commit 89162af (the release commit with a run record added) with an empty HOME, on the machine alone
after the release run, passed 19 of 19 steps in about 11 minutes of wall time. Its longest step, the ECO'd top's
lock, design, bench, coverage and mutants, took 623 s against its 1,800 s limit, and the checks' bad inputs, which
now include the hand-off's 25 cases, took 37 s.

Release 1.5.1 is signed off. All three configurations end SIGNOFF PASS with nothing in ``signoff/pending``. The
layouts are release 1.5's: release 1.4's rebuilt DEF and GDS equal the digests of run release-1.4, and the ECO'd
top's equal those of run release-1.5 (``make check-release-layouts``, both lists). The only change to what sign-off
judges is the frozen table's except list of the ECO'd top (run ecru_pgv_eco-5), which turns release 1.5's failing
M1 item into a pass with the figures unchanged.

The three runs::

    SIGNOFF PASS pgv_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecru_pgv: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       18 of 18 items passed, 129 s
            note: layer/M1: frozen.except allows 32 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ecru_pgv_eco: 32 passed; not applicable: antenna, faults

The own checks of the ECO'd top::

    check_digests: PASS 4 files            (eco/release-1.4.sha256)
    check_digests: PASS 2 files            (eco/release-1.5.sha256: 065294b6... 5_final.def, e5e4de64... 5_final.gds)
    run_digest_inputs: 10 passed, 0 failed (for each list)
    pin_map: build/ecru_pgv_eco/5_final.def (690 x 115 um) against flow/ecru_pgv/pins.map: 2394 pins in the map, 0 differences
    check_masks: M1: 115 own shapes of the top differ, all inside shapes of the same layer, so the mask is unchanged
    check_masks: masks changed: M2, M3, M4, M5, V1, V2, V3, V4 (8 of 18 metal and via masks)
    check_frozen_except: PASS: the except list equals the changed nets of 2 ECO list(s)
    flat: pass func slow: setup 12.0 ps at u_port3/u_tx_csum.total[7]$_SDFFE_PP0P_/D, hold 22.3 ps ...
    flat: pass shift fast: setup 529.9 ps at ..., hold 7.8 ps at u_port2/u_ver_lanes.g_stage[0].g_key.key_q[12]$_DFF_P_/SI
    equivalence: the ECO netlist equals the patched RTL
    equivalence: release 1.4's netlist against the patched RTL was rejected, as it must be
    own-checks-eco: every check passed

Release 1.4's own checks passed as in run release-1.4, and the proof of the partition's final netlist rejected its
bad input.

The hand-off wrote the ``func`` and ``shift`` views at SS, TT and FF and read each back. In each mode and corner
2,384 of the 2,392 ports were compared with flat timing, and the other 8 are unconstrained on both sides and listed
(``scan_en`` and the seven AHB inputs that the slave ignores). No hold table moved. ``scan_en`` reached the 29,375
scan enables that it drives between 8.1 and 2,070.8 ps at SS, with a worst transition of 259.7 ps::

    timing: SS func: worst setup difference -4.0 ps at ahb_hrdata[31]
    timing: TT func: worst setup difference -4.4 ps at ahb_hrdata[31]
    timing: TT func: worst hold difference -4.0 ps at ahb_hwdata[30]
    timing: TT shift: worst setup difference -4.4 ps at ahb_hrdata[31]
    timing: TT shift: worst hold difference -4.0 ps at ahb_hwdata[30]
    timing: FF shift: worst hold difference -3.3 ps at ahb_hsize[0]
    handoff: SS scan_en at 29375 scan enables, earliest 8.1 ps, latest 2070.8 ps, worst transition 259.7 ps
    handoff: TT scan_en at 29375 scan enables, earliest 5.7 ps, latest 1414.1 ps, worst transition 200.1 ps
    handoff: FF scan_en at 29375 scan enables, earliest 4.4 ps, latest 1076.8 ps, worst transition 174.7 ps

``make power-classes-eco`` on this run's sign-off reports splits the block's 106.0511 mW by class and adds up to it
within 0.1% (+0.0000%), as ``make power-classes`` does for release 1.4's top (106.0491 mW)::

    block by class                       ecru_pgv   4 x pgv_port   block mW
    SRAM clock pins                        1.8049         3.1737     4.9787
    SRAM other pins and leakage            1.0424         2.0944     3.1368
    SRAM limits' macro_mw                 24.0000        48.0000    72.0000
    clock tree                             1.2863         4.9876     6.2739
    registers                              0.4895        10.0633    10.5529
    synthesized combinational              0.0740         7.2849     7.3589
    port buffers                           0.3702         0.3786     0.7488
    setup and slew repair                  0.0991         0.3075     0.4066
    hold buffers                           0.0006         0.2452     0.2458
    spare cells                            0.0704         0.2783     0.3487
    all                                   29.2375        76.8136   106.0511

=====================================  =============================  =============================
figure                                 release 1.5                    release 1.5.1
=====================================  =============================  =============================
sign-off, partition / 1.4 top / ECO    PASS / PASS / FAIL             PASS / PASS / PASS
frozen items, ECO'd top                16 of 17 (M1 open, tool row)   18 of 18 (32 nets excepted)
signoff/pending                        one row                        empty
layouts                                DEF ``065294b6...``,           the same, checked against
                                       GDS ``e5e4de64...``            committed digests
setup at SS, top (sign-off)            +46.5 ps                       +46.5 ps
hold at FF, top (sign-off)             +7.8 ps                        +7.8 ps
flat timing func (setup SS, hold FF)   +12.0 / +7.8 ps                +12.0 / +7.8 ps
flat timing shift                      +163.4 / +7.8 ps               +163.4 / +7.8 ps
power at TT, workload, block           106.1 mW                       106.1 mW, split within 0.1%
cells added, removed, resized, moved   0, 0, 0, 0                     0, 0, 0, 0
nets rerouted                          32                             32
masks changed                          V1 to V4, M2 to M5             V1 to V4, M2 to M5
coverage, lines / branches             100% / 99.5%                   100% / 99.5%
mutants caught, all / control          27 of 30 / 19 of 20            27 of 30 / 19 of 20
hand-off views                         ``func`` at SS, TT, FF         ``func`` and ``shift``
hand-off read-back, worst port         4.4 ps, 2,392 ports            4.4 ps, 2,384 timed and 8
                                       (8 untimed taken as equal)     listed, in both modes
view session's stops                   no bad input                   each fails on its bad input
=====================================  =============================  =============================
