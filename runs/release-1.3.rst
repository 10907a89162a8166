release-1.3: make signoff with the release bars and make handoff from a fresh clone
===================================================================================

The release run was made at commit 4b9d2d6 (4b9d2d6 and later commits differ in documents, records and the
integration figures' default only), in a fresh clone whose ``build/`` was a link to an empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` synthesized both levels of release 1.2 and took them through layout to GDS, synthesized the
patched top, applied release 1.3's ECO to the top's final database, ran the sign-off runs of ``pgv_port``,
``ecru_pgv`` (release 1.2's top) and ``ecru_pgv_eco`` (the ECO'd top) under sign-off's release bars, and then the
project's own checks of both releases' layouts. It ended with exit 0 after 5,314 s (89 minutes), and ``make handoff``
took 65 s more. The rebuilt final DEF and GDS of both levels equal run release-1.2's digests, and the
ECO's final DEF and GDS are byte for byte those of run ecru_pgv_eco-3, so that record holds the causes behind the
ECO's figures.

Release 1.3 is signed off: all three configurations end SIGNOFF PASS under the release bars, with nothing open in
``signoff/pending``, and sign-off's record check found every main figure within 2% of the figures recorded (the
ECO's from ecru_pgv_eco-3). The project's own checks passed, and the hand-off read-back passed at every port.

The partition's run and the top of release 1.2::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pgv_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ecru_pgv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO'd top's run::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 112 s
            note: placement: frozen.except allows 345 changes
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1967 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=16311 die_area_um2=79350 ... cell_area_um2=3981.7 ... power_mw=105.88 ...
             setup_slack_ns=0.031034 hold_slack_ns=0.008441 ...
    SIGNOFF PASS ecru_pgv_eco: 32 passed; not applicable: antenna, faults

The own checks of release 1.3's layouts::

    check_digests: PASS 4 files
    check_digests inputs: bad input rejected
    xcheck: PASS
    scan_shift: PASS, 8 chains of build/ecru_pgv_eco/5_final.v shift as stitched
    flat: pass func slow: setup 12.5 ps at u_port0/u_ver_lanes.g_stage[2].words_q[63]$_DFF_P_/D, hold 21.1 ps ...
    flat: pass func fast: setup 227.7 ps at scan_out[6], hold 7.3 ps at u_port0/u_front.port_error$_DFF_P_/SI
    equivalence: release 1.2's netlist against the patched RTL was rejected, as it must be
    pin_map: build/ecru_pgv_eco/5_final.def (690 x 115 um) against flow/ecru_pgv/pins.map: 2394 pins in the map, 0 differences
    check_north_strip: PASS

The proof of the ECO's final netlist against the patched RTL passed; its verdict line is in the tools' log
excerpts. The own checks of release 1.2's layouts (``make own-checks``) passed as in run release-1.2.

Release 1.2 against release 1.3
-------------------------------

The top's figures of release 1.3 are those of the ECO'd top; the partition is release 1.2's in both.

=======================================  ============================  ============================
figure                                   release-1.2 (1206a1e)         release-1.3 (4b9d2d6)
=======================================  ============================  ============================
verdict, partition / top                 SIGNOFF PASS / SIGNOFF PASS   SIGNOFF PASS / SIGNOFF PASS
                                                                       (and ecru_pgv_eco)
function                                 STATS read                    STATS read, STATS_CLEAR
top setup WNS, SS / TT / FF              +40.9 / +174.1 / +241.6 ps    +31.0 / +161.1 / +225.0 ps
top hold WNS, FF / TT / SS               +8.1 / +18.7 / +26.9 ps       +8.4 / +20.2 / +31.9 ps
top shift mode, setup SS / hold FF       +260.6 / +8.1 ps              +245.3 / +8.4 ps
flat timing, setup SS / hold FF          +12.5 / +7.3 ps               +12.5 / +7.3 ps
port skew, core_clk at SS                21.3 ps                       22.0 ps
power at TT, block / partition           105.8 / 19.1 mW               105.9 / 19.1 mW
static IR drop, top / partition          0.86% / 0.10%                 0.86% / 0.10%
top cells, synthesized / placed          15,693 / 22,681               16,311 / 23,531
top cell area                            3,871 um2                     3,982 um2
functional hold buffers, block           4,492 (352 + 4 x 1,035)       4,495 (355 + 4 x 1,035)
shift-only hold buffers, top             109                           208
top scan chains                          269 to 893 flops              365 to 900 flops
top mutants caught, all / control        26 of 30 / 19 of 20           27 of 30 / 19 of 20
bench runs                               7                             10
hand-off read-back outside 6 ps          16 port figures               none (worst 3.4 ps)
ECO: cells added / removed               -                             1,195 / 345 (at most 1,600 / 600)
ECO: cells moved / resized               -                             0 / 0 (at most 0 / 0)
ECO: nets routed again                   -                             3,012 (at most 5,000)
=======================================  ============================  ============================

The ECO costs the top 9.9 ps of setup at SS, on a sum register behind the AND2 that zeroes it on a clear. Its hold
repair added 102 buffers, every one on a scan link, because each new flop stands ahead of its twin in the twin's
chain. The new holding gate's tree is later than the rest of ``fabric_clk``'s: the latest ``fabric_clk`` register
arrives at 286.9 ps at SS, where release 1.2's latest arrived at 255.1 ps (the integration notes' clock table), and
the paths into and out of those flops meet setup and hold.

Hand-off
--------

``make handoff`` wrote the views from the ECO'd top. Both netlists held the GDS's instances master by master, and
the SPEF annotated every net of two or more pins. The timing read-back passed at every corner::

    timing: SS: worst setup difference -3.4 ps at ahb_hreadyout
    timing: SS: worst hold difference +3.2 ps at scan_in[2]
    timing: pass
    timing: TT: worst setup difference -3.3 ps at ahb_hreadyout
    timing: TT: worst hold difference -3.0 ps at ahb_haddr[5]
    timing: pass
    timing: FF: worst setup difference -3.1 ps at scan_out[7]
    timing: FF: worst hold difference +3.0 ps at scan_in[2]
    timing: pass

The view session moved 12 hold tables at SS and TT and 4 at FF to the timer's figures (``txp_ready`` and
``vrd_ready``), as in run handoff-views-1.3. ``scan_in[4]`` and ``scan_in[5]`` now have BUFx2 port buffers at their
ports, and read back within the tolerance.

Not run or not checked: the hand-off view session's stop conditions on bad inputs, and the new bench in the
four-state simulator.
