pgv_port-route-6: gated SRAM clocks and hold repair at its cause
================================================================

Four changes from route-5 (release 1.0), each from the causes in release-1.0-classes:

* The SRAM wrapper gates its macro's clock on the access (the specification's RTL freeze section gives the
  reason). The tree stage takes each gate's clock input off the clock while the tree is built, hangs the gate two
  levels above the register leaf nearest the macro's clock pin, one level above the pin's net in release 1.0, and
  drives the pin from a BUFx12f beside it.
* Hold repair mends only the ends that miss its margin, and may use the kit's delay cells (HB1xp67 to HB4xp67).
  In release 1.0 the router padded ends that met the margin narrowly.
* The input hold budgets come from the room that release 1.0's top left at the partition's pins at either corner:
  -30 ps for the RX and engine inputs (in place of -25 ps) and -3 ps for the slice inputs (in place of 0).
* With no padding left, the margins are the room that flat timing and the detailed route take: 10 ps at the tree
  stage and 16 ps on the global routes, where the detailed route took another 6 ps in a first run of these
  changes (final hold 4.2 ps with 10 ps on the global routes).

The whole run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, whose partition part took 13 minutes. Every
check passed but the new utilization goal, which stays open (``signoff/pending``)::

    OPEN  goals        1 of 2 items passed, 0 s
            fail utilization_pct: 54.201 (at most 53) [open: ...]
    SIGNOFF OPEN pgv_port (not signed off): 27 passed; open: goals

Sign-off
--------

================================  ============================  ============================
figure                            route-5 (release-1.0)         route-6
================================  ============================  ============================
setup WNS, SS / TT / FF           +19.3 / +82.3 / +95.0 ps      +21.5 / +80.0 / +95.8 ps
hold WNS, FF / TT / SS            +7.6 / +13.4 / +19.2 ps       +11.3 / +20.9 / +26.9 ps
shift mode, setup SS / hold FF    +5,754 / +7.6 ps              +5,768 / +11.3 ps
clock skew / port skew            32.2 / 24.7 ps                22.6 / 14.4 ps
static IR drop                    0.17%                         0.11%
power at TT, workload             29.94 mW                      19.04 mW
synthesized / placed cells        24,530 / 29,353               24,419 / 28,179
cell area                         4,579 um2                     4,487 um2
utilization (cells and macros)    55.2% with taps               54.2% (54.5% with taps)
coverage (lines, branches)        100% / 100%                   100% / 100% (in the bench's own run)
mutants (all, control)            100% / 100%                   100% / 100%
================================  ============================  ============================

The sign-off run read the RTL whose wrapper checks still had a branch that only scan shift takes, which left one
point uncovered (99.5% of lines, 99.6% of branches in run pgv_port-route-6's first sign-off). The checks were
rewritten without it, and the bench's coverage run on the final RTL gave 100% and 100%; the layout is the same
netlist, byte for byte, because the checks are not synthesized.

SRAM clocks
-----------

The workload clocks each SRAM in 5.7% to 7.9% of the core clock's cycles, and the SRAMs' clock pins draw 0.79 mW
in place of 11.44 mW. Pin arrivals from the flow's final reports (``final_macro_clocks.txt``); release 1.0's from
the same report on its database:

==============  ===============  ===============  ===============  ===============  =============
SRAM            SS, route-5      SS, route-6      FF, route-5      FF, route-6      enable setup
                                                                                    at SS
==============  ===============  ===============  ===============  ===============  =============
u_seed_rx       266.9 ps         271.6 ps         142.6 ps         145.0 ps         +227.6 ps
u_seed_tx       284.7 ps         263.7 ps         153.4 ps         140.4 ps         +192.4 ps
u_window_hi     273.1 ps         275.2 ps         146.1 ps         148.0 ps         +169.3 ps
u_window_lo     276.2 ps         264.7 ps         145.3 ps         141.1 ps         +162.2 ps
==============  ===============  ===============  ===============  ===============  =============

Three pins stay within 12 ps of release 1.0 at both corners; ``u_seed_tx`` is 21 ps earlier at SS and 13 ps at
FF, because its nearest leaf and the tree around it differ. The mean register arrival is 258.8 ps at SS in both.
The worst setup path at SS from the window SRAMs' read data, the forwarding path into the window's base
registers, keeps +68.5 ps (``u_window_lo``) and +109.0 ps (``u_window_hi``), against +79.9 and +116.9 ps in
release 1.0; the worst hold at the SRAMs' input pins at FF is +13.1 to +20.6 ps, against +16.3 to +36.0 ps
(the router's extraction of each final database, read by a scratch timing session). The SRAMs' 74 input pins a
macro took 185 hold buffers, against 272 in release 1.0.

Cells by class
--------------

From ``make cell-classes`` and ``scripts/cell_classes.py --hold-paths`` on the final netlists:

===============================  ================  ================
class                            route-5           route-6
===============================  ================  ================
synthesized                      24,530            23,617
clock tree                       416               416
port buffers                     693               693
setup and slew repair            1,437             1,872
hold repair, functional paths    2,574             1,079
hold repair, shift-only paths    193               502
all placed cells                 29,353            28,179
===============================  ================  ================

===================================  ==========  ==========
hold buffers lead to                 route-5     route-6
===================================  ==========  ==========
SRAM input pins                      272         185
register data pins                   1,527       754
register scan inputs (shift only)    193         503
clock gate enables                   0           1
other and several groups             775         138
all hold buffers                     2,767       1,581
chains of four or more               333         0
===================================  ==========  ==========

The shift-only class grew, because the margins rose from 5 to 10 and 16 ps and the direct links between flops
of a chain are the shortest paths in the partition. The functional class fell by 58%.

Utilization
-----------

The partition's cells take 4,487 um2. 53% of its 13,461 um2 core leaves 4,325 um2 for cells and taps beside the
2,809 um2 of SRAMs, and 4,285 um2 for cells. The synthesized logic and the cones that repair rebuilt take
4,173 um2, the clock tree 68.5 um2 and the port buffers 49.6 um2, so even without a single repair or hold cell
the partition would stand at 53.3% of its core with the taps. The item stays open: the logic itself must shrink.
A synthesis at high effort, tried outside this run, placed 37 um2 smaller (52.8% at placement against 53.1%),
which would not close it either.
