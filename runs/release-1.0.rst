release-1.0: make signoff and make handoff from a fresh clone
=============================================================

The release run was made at commit 7f42aa8 (7f42aa8a5a72db555370420b611ac840a85aa3a2), in a fresh clone whose
``build/`` was a link to an empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make handoff THREADS=8

``make signoff`` synthesized both levels, took them through layout to GDS, the top's ECO stage included, ran the
partition's and the top's whole sign-off runs, and then the project's own checks. It ended with exit 0 after
3,053 s (51 minutes); ``make handoff`` took 58 s more. The final DEFs and GDS files of both levels are byte for
byte those of pgv_port-route-5 and ecru_pgv-route-3, so those records hold the causes behind the layout's figures.
The run renewed both levels' rows in runs/signoff.csv.

Sign-off
--------

================================  ============================  ============================
figure                            pgv_port                      ecru_pgv
================================  ============================  ============================
verdict                           SIGNOFF PASS                  SIGNOFF PASS
setup WNS, SS / TT / FF           +19.3 / +82.3 / +95.0 ps      +37.7 / +181.7 / +255.9 ps
hold WNS, FF / TT / SS            +7.6 / +13.4 / +19.2 ps       +11.3 / +19.3 / +29.3 ps
shift mode, setup SS / hold FF    +5,754 / +7.6 ps              +202.8 / +11.3 ps
clock skew / port skew            32.2 / 24.7 ps                90.5 / 38.2 ps
static IR drop                    0.17%                         1.36% VDD, 1.26% VSS
power at TT, workload             29.9 mW                       170.4 mW
synthesized / placed cells        24,530 / 29,353               15,655 / 26,932
cell area                         4,579 um2                     4,211 um2
die area, goal                    14,014 um2, at most 14,014    79,350 um2, at most 79,350
DRC / router violations           0 / 0                         0 / 0
coverage (lines, branches)        100% / 100%                   100% / 99.5%
mutants (all, control)            100% / 100%                   26 of 30 / 19 of 20
================================  ============================  ============================

The bench gave the same figures at both levels: RX latency 8 cycles, and RX and TX beats 100% on every port.

The last lines of the partition's report::

    PASS  ir           2 of 2 items passed, 909 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pgv_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the top's::

    PASS  mutants      2 of 2 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1911 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ecru_pgv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

Every check of ``make own-checks`` passed on the final layouts::

    xcheck: in_reset: 26 of 26 control outputs known
    xcheck: after_clearing: 26 of 26 control outputs known
    scan_shift: PASS, 16 chains of build/pgv_port/final.v shift as stitched
    scan_shift: PASS, 8 chains of build/ecru_pgv/5_final.v shift as stitched
    check_shapes: PASS, no fakeram_256x128 in 2 files
    check_slvt: build/pgv_port/final.def: SLVT share 15.2% is within 32%
    check_slvt: build/ecru_pgv/2_place.def: SLVT share 2.7% is within 32%
    check_channels: PASS
    check_north_strip: 769 cells in the strip, 756 of them port buffers
    flat: pass func slow: setup 10.8 ps at rx_p2_ready, hold 18.8 ps at u_port1/u_front.txp_data[58]$_SDFF_PP0_/SI
    flat: pass func fast: setup 233.1 ps at vrd_p3_len[1], hold 7.5 ps at u_port2/u_front.txp_data[58]$_SDFF_PP0_/SI
    flat timing: no negative slack

The floorplan check passed on the partition's placed DEF and rejected its bad inputs. The SLVT check reads the top's
placed DEF, not its final one; the router's report of the final top gives 2.8%.

Hand-off
--------

``make handoff`` wrote the views into ``build/handoff/`` and read each back::

    timing: SS: worst port setup slack 19.3 ps at vrd_p3_ready in the view, 19.4 ps at vrd_p3_ready flat
    timing: SS: worst setup difference -4.6 ps at scan_in[1]
    timing: TT: worst setup difference -4.7 ps at scan_in[1]
    timing: FF: worst hold difference -3.9 ps at txp_p1_ready
    instances: ecru_pgv: 319896 instances of 169 masters in the netlist, 319896 of 169 in the GDS
    instances: pgv_port: 223324 instances of 209 masters in the netlist, 223324 of 209 in the GDS
    spef: ecru_pgv: 30050 nets of two or more pins, 30058 annotated, 36 single-pin nets need none
    spef: pgv_port: 30915 nets of two or more pins, 30915 annotated, 366 single-pin nets need none

Every port read back within the 6 ps tolerance at SS, TT and FF. The merged GDS's picture
(runs/ecru_pgv_gds.png) and the integration notes' generated tables (``make integration-figures``) were made from
the same final layouts, in the working build, after their DEF and GDS files were found identical to the release's.

Not met or not checked
----------------------

The routed partition is 55.2% used against the specification's 53%. Four drawn mutants and one control mutant of
the top survive, each with its reason in the testbench. The DRC deck judged its sampled windows only, at both
levels. The SRAMs' timing, power and drop are estimates from their typical-only view.
