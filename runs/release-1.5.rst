release-1.5: make signoff with the release bars and make handoff from a fresh clone
===================================================================================

The release run was made at commit fb24fed (later commits differ in documents and records only), in a fresh clone
whose ``build/`` was a link to an empty folder::

    make signoff THREADS=12 SIGNOFF_ARGS=--release
    make handoff THREADS=12

``make signoff`` synthesized both levels, took them through layout to GDS as release 1.4, applied release 1.5's ECO
to the top, ran the sign-off runs of ``pgv_port``, ``ecru_pgv`` (release 1.4's top) and ``ecru_pgv_eco`` under
sign-off's release bars, and then the project's own checks of both. It ended with exit 2 after 4,970 s (83
minutes), because the ECO'd top's sign-off failed on its one open item, and ``make handoff`` took 58 s more and
ended with exit 0. Release 1.4's rebuilt DEF and GDS equal the digests of run release-1.4, and the ECO'd top's DEF
and GDS are byte for byte those of the development run ecru_pgv_eco-4, so that record holds the causes behind the
figures. A CI run of ``.ci/run`` on a clean clone of fb24fed with an empty HOME, beside this run at the lowest
priority, passed 19 of 19 steps in about 17 minutes; its longest step, the ECO'd top's lock, design, bench,
coverage and mutants, took 712 s against its 1,800 s limit.

Release 1.5 is not signed off. The partition and release 1.4's top end SIGNOFF PASS with nothing open. The ECO'd
top passes 31 checks, and its frozen table fails on one item, the M1 layer, which ``signoff/pending`` lists with a
``tool:`` reason: sign-off files each new first via on a cell's M1 pin as an M1 change, and the mask comparison of
the streamed layouts, which stands in for the item, finds the M1 mask unchanged and only V1 to V4 and M2 to M5
changed. Under the release bars an open item fails the run.

The three runs::

    SIGNOFF PASS pgv_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecru_pgv: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  frozen       16 of 17 items passed, 148 s
            fail layer/M1: 32 changes: _09423_ (VIA12 new at 16.983 71.739), _09615_ (VIA12 new at 25.785 59.211), ...
    PASS  mutants      2 of 2 items passed, 1350 s
            note: survivor 8 (all): ../build/eco/src/rtl/pgv_slice.sv:63: ... u_slice.rst_n stuck at 1 in '~rst_n' ...
            note: survivor 17 (all): ../build/eco/src/rtl/pgv_sync.sv:17: 'stage[index-1]' stuck at 1 ...
            note: survivor 32 (all): ../build/eco/src/rtl/pgv_front.sv:801: u_port3.u_front.seed_tx_grant stuck at 0 ...
            note: survivor 100 (control): ../build/eco/src/rtl/pgv_sync.sv:21: bit 0 of a constant inverted ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ecru_pgv_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults

The own checks of the ECO'd top::

    check_digests: PASS 4 files
    run_digest_inputs: 10 passed, 0 failed
    pin_map: build/ecru_pgv_eco/5_final.def (690 x 115 um) against flow/ecru_pgv/pins.map: 2394 pins in the map, 0 differences
    check_spares: ecru_pgv: 30 clusters, 27 complete, 3 no longer complete (22, 27, 29)
    check_spares: ecru_pgv: 22301 cells of the own logic, the farthest 22.71 um from any cluster (_22114_), 0 beyond 25 um
    check_masks: M1: 115 own shapes of the top differ, all inside shapes of the same layer, so the mask is unchanged
    check_masks: masks changed: M2, M3, M4, M5, V1, V2, V3, V4 (8 of 18 metal and via masks)
    flat: pass func slow: setup 12.0 ps at u_port3/u_tx_csum.total[7]$_SDFFE_PP0P_/D, hold 22.3 ps ...
    flat: pass func fast: setup 240.4 ps at vrd_p1_seq[22], hold 7.8 ps at ...key_q[12]$_DFF_P_/SI
    equivalence: spare flops paired with registers: spare_27_flop0=denied
    equivalence: the ECO netlist equals the patched RTL
    equivalence: release 1.4's netlist against the patched RTL was rejected, as it must be
    scan_shift: PASS, 8 chains of build/ecru_pgv_eco/5_final.v shift as stitched
    xcheck: after_clearing: 26 of 26 control outputs known
    own-checks-eco: every check passed

Release 1.4's own checks passed as in run release-1.4, and the proof of the partition's final netlist rejected its
bad input. ``make handoff`` read every one of 2,392 ports back within 4.4 ps of flat timing at SS, TT and FF.
``ahb_hprot[1]``, whose port buffer is cluster 29's spare BUF about 16 um of wire from its pin, read back 2.5 to
3.0 ps off flat timing in setup and 3.2 to 3.7 ps in hold.

=====================================  =======================  =======================
figure                                 release 1.4              release 1.5
=====================================  =======================  =======================
sign-off, partition / top              PASS / PASS              PASS / FAIL (frozen M1, tool)
setup at SS, top (sign-off)            +43.9 ps                 +46.5 ps
hold at FF, top (sign-off)             +7.8 ps                  +7.8 ps
flat timing (setup SS, hold FF)        +12.0 / +7.8 ps          +12.0 / +7.8 ps
port skew, core_clk                    24.8 ps                  24.9 ps
power at TT, workload, block           106.0 mW                 106.1 mW
static IR drop, top                    0.86%                    0.86%
cells placed, top                      23,507                   23,507
cells added, removed, resized, moved   none                     0, 0, 0, 0
spares used                            none                     17 of 450 (clusters 22, 27, 29)
nets rerouted                          none                     32
masks changed                          none                     V1 to V4, M2 to M5 (8 of 18)
coverage, lines / branches             100% / 99.5%             100% / 99.5% (patched RTL)
mutants caught, all / control          27 of 30 / 19 of 20      27 of 30 / 19 of 20 (patched RTL)
hand-off read-back, worst port         4.4 ps                   4.4 ps
=====================================  =======================  =======================
