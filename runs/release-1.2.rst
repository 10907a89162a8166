release-1.2: make signoff with the release bars and make handoff from a fresh clone
===================================================================================

The release run was made at commit 1206a1e (1206a1eb4c7cb83dd253819ca7d1ebf302828d36), in a fresh clone whose ``build/`` was a link to an
empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` synthesized both levels, took them through layout to GDS, the top's ECO stage included, ran the
partition's and the top's whole sign-off runs under sign-off's release bars, and then the project's own checks.
It ended with exit 0 after 2,888 s (48 minutes), and ``make handoff`` took 34 s more. The final DEFs and GDS files of both levels are byte for byte those of pgv_port-route-8 and
ecru_pgv-route-6, so those records and pgv_port-route-7 and ecru_pgv-route-5 hold the causes behind the figures.

Release 1.2 is signed off: both levels end SIGNOFF PASS under the release bars, with nothing open in
``signoff/pending``, and sign-off's record check found every main figure of both levels within 2% of the figures
recorded from pgv_port-route-8 and ecru_pgv-route-6. The project's own checks passed. ``make handoff`` built every
view, but its timing read-back found port slacks outside its tolerance (Hand-off, below).

The partition's run::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... die_area_um2=14131 core_area_um2=14000 cell_area_um2=4468.9 ... power_mw=19.115 ...
             setup_slack_ns=0.017718 hold_slack_ns=0.007509 ... utilization_pct=51.984
    SIGNOFF PASS pgv_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run::

    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=15693 die_area_um2=79350 ... cell_area_um2=3871 ... power_mw=105.85 ...
             setup_slack_ns=0.040905 hold_slack_ns=0.008133 ...
    SIGNOFF PASS ecru_pgv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench gave the same figures at both levels as in release 1.1: RX latency 8 cycles, and RX and TX beats 100% on
every port.

Sign-off's RTL item at the partition still notes that 49 of its 17,239 compare points (the next states of
``u_front.txp_csum``) rest on 20,000 random cycles. The own check ``make equivalence-final-pgv_port`` proved the
same final netlist equal to the RTL, those points included, with ``scan_en`` held at 0, and rejected a copy with
two of those next states swapped.

Release 1.1 against release 1.2
-------------------------------

=======================================  ============================  ============================
figure                                   release-1.1 (f082427)         release-1.2 (1206a1e)
=======================================  ============================  ============================
verdict, partition / top                 open goal / open levels       SIGNOFF PASS / SIGNOFF PASS
partition outline                        143 x 98 um, 14,014 um2       143 x 98.82 um, 14,131 um2
partition core                           354 x 2,608 sites, 13,461     364 x 2,638 sites, 14,000
                                         um2                           um2
partition utilization, routed            54.2%, 54.5% with taps        52.0%, 52.3% with taps
south strip                              15.12 um                      14.31 um
partition setup WNS, SS / TT / FF        +21.5 / +80.0 / +95.8 ps      +17.7 / +84.3 / +95.5 ps
partition hold WNS, FF / TT / SS         +11.3 / +20.9 / +26.9 ps      +7.5 / +14.3 / +21.4 ps
top setup WNS, SS / TT / FF              +47.6 / +179.5 / +251.9 ps    +40.9 / +174.1 / +241.6 ps
top hold WNS, FF / TT / SS               +9.2 / +17.3 / +23.7 ps       +8.1 / +18.7 / +26.9 ps
flat timing, setup SS / hold FF          +12.6 / +10.2 ps              +12.5 / +7.3 ps
port skew at the top                     32.3 ps                       21.3 ps
static IR drop, partition / top          0.11% / 0.86%                 0.10% / 0.86%
power at TT, partition / block           19.04 / 105.3 mW              19.11 / 105.8 mW
placed cells, partition / top            28,179 / 22,959               27,843 / 22,681
cell area, partition / top               4,487 / 3,889 um2             4,469 / 3,871 um2
hold buffers, functional, block          5,196 (880 + 4 x 1,079)       4,492 (352 + 4 x 1,035)
hold buffers, shift only, block          2,147 (139 + 4 x 502)         605 (109 + 4 x 124)
SLVT share, partition / top              14.7% / 3.2%                  22.9% / 2.0%
coverage, top (lines, branches)          100% / 99.5%                  100% / 99.5%
mutants, top (all, control)              26 of 30 / 19 of 20           26 of 30 / 19 of 20
=======================================  ============================  ============================

Every pin of both levels stands where release 1.1 put it (``make check-pin-map``). The partition's setup and hold
margins are smaller than in release 1.1: hold on its scan links is now repaired to 10 ps on the global routes
(pgv_port-route-8), and its placement over a larger core moved the tree (clock skew 42.5 ps against 22.6 ps, port
skew 29.7 against 14.4 ps). The top's global route uses part of the detailed route's reserve on 169 horizontal
gcell edges of the south strip (15 in release 1.1), and its detailed route is clean.

Own checks
----------

``make signoff`` runs the own checks after both sign-off runs. Every one passed on the final layouts::

    xcheck: PASS
    scan_shift: PASS, 16 chains of build/pgv_port/final.v shift as stitched
    scan_shift: PASS, 8 chains of build/ecru_pgv/5_final.v shift as stitched
    check_shapes: PASS, no fakeram_256x128 in 2 files
    check_slvt: PASS, SLVT within 32% in 2 files
    check_macro_clocks: PASS, 12 SRAMs in 2 netlists, each clocked by its wrapper's gate through one buffer
    pin_map: build/pgv_port/final.def (143 x 98.82 um) against flow/pgv_port/pins.map: 694 pins in the map, 0 differences
    pin_map: build/ecru_pgv/5_final.def (690 x 115 um) against flow/ecru_pgv/pins.map: 2394 pins in the map, 0 differences
    check_channels: PASS
    check_floorplan: 43 passed, 0 failed (and 9 bad inputs rejected)
    check_north_strip: PASS
    flat: pass func slow: setup 12.5 ps at u_port0/u_ver_lanes.g_stage[2].words_q[63]$_DFF_P_/D, hold 21.1 ps ...
    flat: pass func fast: setup 227.8 ps at scan_out[6], hold 7.3 ps at u_port0/u_front.port_error$_DFF_P_/SI
    flat timing: no negative slack
    equivalence of build/pgv_port/final.v with the RTL of pgv_port
    bad input: u_front.txp_csum[0] and [10] take each other's next state (_13789_, _13857_)
    bad input rejected: 1 passed, 0 failed
    signoff: every part passed

The equivalence check passed the final netlist and failed the bad copy; its own verdict lines are in the tools'
log excerpts.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF of both levels and the SDC of
both modes from the final layouts, and read each back. Both netlists held the GDS's instances master by master
(310,384 and 244,289), and the SPEF annotated every net of two or more pins. The timing read-back failed: it
allows 6 ps between a port's slack from the LEF and Liberty and its slack in flat timing, and 16 port figures
exceeded it (``make -k handoff`` ran the corners that the first failure stopped)::

    timing: SS: worst setup difference -13.6 ps at scan_in[5]
    timing: SS: worst hold difference +11.8 ps at scan_in[5]
    timing:   scan_in[4] hold slack 62.5 ps in the view, 51.6 ps flat (+10.9 ps)
    timing:   txp_p0_ready hold slack 82.5 ps in the view, 88.5 ps flat (-6.0 ps)
    timing: FAIL 8 faults
    timing: TT: worst hold difference +9.4 ps at scan_in[5]
    timing: FAIL 4 faults
    timing: FF: worst hold difference +7.8 ps at scan_in[5]
    timing: FAIL 4 faults

Two causes, both listed as misses in the README:

* The top's repair on the global routes replaced the port buffers of ``scan_in[4]`` and ``scan_in[5]`` with an
  INVx13 and a CKINVDCx12 (release 1.1 had an INVx2 and a BUFx3 there), which give those pins 29.9 and 28.2 fF at SS.
  The view lumps that capacitance on your driver, so it reads their setup 9 to 14 ps pessimistic and their hold
  8 to 12 ps optimistic at every corner. Flat timing has 45.5 ps or more of hold on both at every corner. Keeping
  the top's port buffers from being replaced by repair would restore a small pin; that change was not made in this
  release.
* At SS only, the partition's view gives the four ``txp_ready`` pins a hold constraint that reads 6.0 to 6.1 ps
  pessimistic against flat timing (release 1.1: within 0.3 ps). The cause was not found. A timing session on the
  partition alone at SS, as its view is written, shows that the worst hold path from ``txp_ready`` now ends at
  ``u_tx_csum.total[2]``, a register clocked behind a BUFx2 tree stage, and asks 107.7 ps of hold at the pin, where
  release 1.1's ended at ``u_front.txd_ready_q`` and asked 101.8 ps.

Every other port read back within 6 ps at every corner.
