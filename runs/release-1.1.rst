release-1.1: make signoff with the release bars and make handoff from a fresh clone
==================================================================================

The release run was made at commit f082427 (f0824271488f56be06ad996e5de666382aa49880), in a fresh clone whose ``build/`` was a link to an
empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` synthesized both levels, took them through layout to GDS, the top's ECO stage included, ran the
partition's and the top's whole sign-off runs under sign-off's release bars, and then the project's own checks.
It ended with exit 2 after 2,467 s (41 minutes), because both levels failed under the release bars, and
``make handoff`` took 42 s more. The final DEFs and GDS files of both levels are
byte for byte those of pgv_port-route-6 and ecru_pgv-route-4, so those records hold the causes behind the
figures, and sign-off's record check found every main figure of both levels within 2% of them.

Release 1.1 is not signed off. Every check of both levels passed but one: the partition's utilization goal,
54.2% of its core against the specification's 53%, which is open in ``signoff/pending``. The top is open only
through its partition (``levels``). The release bars allow nothing open, so both levels end SIGNOFF FAIL::

    FAIL  goals        1 of 2 items passed, 0 s
            fail utilization_pct: 54.201 (at most 53) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL pgv_port (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

and of the top's::

    PASS  mutants      2 of 2 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1523 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pgv_port: .../signoff/pgv_port/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ecru_pgv (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The bench gave the same figures at both levels as in release 1.0: RX latency 8 cycles, and RX and TX beats 100% on
every port.

Release 1.0 against release 1.1
-------------------------------

=======================================  ============================  ============================
figure                                   release-1.0 (7f42aa8)         release-1.1 (f082427)
=======================================  ============================  ============================
verdict, partition / top                 SIGNOFF PASS / SIGNOFF PASS   open goal / open levels
partition setup WNS, SS / TT / FF        +19.3 / +82.3 / +95.0 ps      +21.5 / +80.0 / +95.8 ps
partition hold WNS, FF / TT / SS         +7.6 / +13.4 / +19.2 ps       +11.3 / +20.9 / +26.9 ps
top setup WNS, SS / TT / FF              +37.7 / +181.7 / +255.9 ps    +47.6 / +179.5 / +251.9 ps
top hold WNS, FF / TT / SS               +11.3 / +19.3 / +29.3 ps      +9.2 / +17.3 / +23.7 ps
flat timing, setup SS / hold FF          +10.8 / +7.5 ps               +12.6 / +10.2 ps
port skew at the top                     38.2 ps                       32.3 ps
static IR drop, partition / top          0.17% / 1.36%                 0.11% / 0.86%
power at TT, partition / block           29.94 / 170.4 mW              19.04 / 105.3 mW
SRAM clock pins, block                   68.6 mW                       5.0 mW
placed cells, partition / top            29,353 / 26,932               28,179 / 22,959
hold buffers, functional, block          15,013 (4,717 + 4 x 2,574)    5,196 (880 + 4 x 1,079)
hold buffers, shift only, block          1,123 (351 + 4 x 193)         2,147 (139 + 4 x 502)
partition utilization, routed            55.2% (flow, with taps)       54.2% (sign-off), 54.5% with taps
SLVT share, partition / top              15.2% / 2.7% (placed top)     14.7% / 3.2% (final layouts)
coverage, top (lines, branches)          100% / 99.5%                  100% / 99.5%
mutants, top (all, control)              26 of 30 / 19 of 20           26 of 30 / 19 of 20
=======================================  ============================  ============================

Power by class and the SRAMs' clock rates are in ecru_pgv-route-4, and the hold buffers by path group in both
level records. The targets of release 1.1's plan were at most 21 mW for the partition and 120 mW for the block,
and at most 7,506 functional hold buffers in the block; all three are met.

Own checks
----------

``make signoff`` runs the own checks after both sign-off runs, whatever their verdicts. Every one passed on the
final layouts::

    xcheck: PASS
    scan_shift: PASS, 16 chains of build/pgv_port/final.v shift as stitched
    scan_shift: PASS, 8 chains of build/ecru_pgv/5_final.v shift as stitched
    check_shapes: PASS, no fakeram_256x128 in 2 files
    check_slvt: PASS, SLVT within 32% in 2 files
    check_macro_clocks: PASS, 12 SRAMs in 2 netlists, each clocked by its wrapper's gate through one buffer
    check_channels: PASS
    check_north_strip: PASS
    flat: pass func slow: setup 12.6 ps at u_port0/u_tx_csum.total[15]$_SDFFE_PP0P_/D, hold 22.9 ps at u_stats3.issue_conn[2]$_DFF_P_/SI
    flat: pass func fast: setup 231.2 ps at vrd_p0_seq[6], hold 10.2 ps at u_verdict_arb.g_port[2].u_queue.g_entry[4].value[11]$_DFF_P_/SI
    flat timing: no negative slack

The SLVT check now reads both levels' final layouts (14.7% and 3.2%); in release 1.0 it read the top's placed one.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF of both levels and the SDC of
both modes from the final layouts, and read each back. Every port's slack from the LEF and Liberty was within
5.1 ps of flat timing at every corner (tolerance 6.0 ps)::

    timing: SS: worst setup difference -5.1 ps at ahb_hrdata[7]
    timing: TT: worst setup difference -4.9 ps at scan_out[7]
    timing: FF: worst setup difference -4.0 ps at ahb_hrdata[2]
    instances: ecru_pgv: 326898 instances of 172 masters in the netlist, 326898 of 172 in the GDS, 297874 vias left aside
    instances: pgv_port: 225332 instances of 206 masters in the netlist, 225332 of 206 in the GDS, 359377 vias left aside
    spef: pgv_port: 29710 nets of two or more pins, 29710 annotated, 366 single-pin nets need none

The worst port at SS reads +14.8 ps in the view and +14.9 ps flat (``vrd_p2_ready``).
