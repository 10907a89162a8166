handoff-views-1.3: the txp_ready hold of the hand-off views
===========================================================

Release 1.2's hand-off read back the hold of the four ``txp_p<p>_ready`` inputs 6.0 to 6.1 ps pessimistic at SS
(release 1.2 run record, section Hand-off). This run found the cause and mended it in the session that writes the
views. Every run was made on a copy of release 1.2's build, so the partition's final database, the top's
``5_final`` database and the partition's abstracts are byte for byte those of release 1.2 (compared after the runs)::

    make -k handoff THREADS=4                   # before and after the change of flow/handoff/liberty.tcl
    make check-handoff-bad-inputs THREADS=4

The cause was measured with sessions of the timer on the hand-off's netlists and SPEF at SS: the whole block as
the views are written (no port drivers), the whole block as flat timing reads it, and the partition alone with its
own constraints. They are not part of the flow and are not kept.

Cause
-----

Flat timing and the view agree on the path. Both end the worst hold path from ``txp_p0_ready`` at
``u_port0/u_tx_csum.total[2]``, a register clocked behind a BUFx2 stage of the partition's tree, and both carry
the 5% derates. Flat timing takes no reconvergence credit on this path, and the view is written in the same
session, from the same SPEF, as the flat figures. The whole difference is in the view's hold arc:

======================================  ==========================  ==========================
txp_p0_ready hold at SS                 view, as read back          flat timing
======================================  ==========================  ==========================
clock at the block's clock pin          6.38 ps (driver)            6.26 ps (driver)
clock at ``total[2]``                   inside the arc              665.10 ps, propagated
data from the pin to ``total[2]``/D     inside the arc              178.01 ps
hold time at ``total[2]``/D             inside the arc              10.22 ps
hold uncertainty                        8.0 ps                      8.0 ps
hold asked at the pin                   496.98 ps                   491.05 ps
slack                                   82.51 ps                    88.53 ps
======================================  ==========================  ==========================

With no slew on the input and the clock pin, the view's arc is 493.35 ps and the timer gives 487.55 ps for the same
input in the session that writes the view. The difference is 5.80 ps at every point of the table, and 4.92 ps for
a falling input. Without derates the view's writer gives 453.47 ps, and the open-source timer's model writer, run
on the same netlists and wires without derates, gives 447.42 ps. Of the block's 1,117 inputs only ``txp_ready`` and
the falling ``vrd_ready`` differ from the timer by more than 0.05 ps.

On the partition alone the view's writer asks 125.78 ps where the timer asks 119.99 ps, with the checks of
``total[3]`` and ``total[11]``, which share the path, cut. Fixing the delays of the capture clock path (on the whole
block), of the BUFx2 stage or of any one cell on the data path but the last left the difference at 5.8 ps. Fixing the falling A1-to-Y arc of that last gate (``_33436_``, an
OAI22x1_ASAP7_75t_L) at the timer's 11.01 ps brought it to 1.11 ps, and fixing the register's hold check at the
timer's 10.22 ps as well brought it to 0.00. ``total[10]``, behind the same BUFx2 and leaf buffer, reads the same
in both (107.26 ps). The view's writer therefore takes that one arc about 4.9 ps short (6.1 against 11.0 ps before
derate), and the faster edge it gives the register raises the register's hold by 1.1 ps. No Liberty arc of that
cell gives 6.1 ps at the pin's slew and load, so why the writer takes it short was not found. Release 1.1's worst
path ended at ``u_front.txd_ready_q`` through other gates, which is why its view agreed within 0.3 ps.

The partition's own abstract carries the same error. Its SS view asks 105.75 ps of hold at ``txp_ready`` (no
derates), where the timer on the partition asks 99.70 ps (107.7 ps with the uncertainty). On release 1.1's
netlist both asked 93.82 ps at ``u_front.txd_ready_q``.

Fix
---

The session that writes each corner's view now times every input as the writer does (no port driver, no slew, the
input at its clock's edge, no uncertainty, no output budgets) and moves each hold table whose first point differs
from the timer by 0.05 ps or more, whole, by that difference. It prints every table it moves, and it stops if a
hold arc is on another edge, an input has checks on two clocks, a table does not start at zero slew or with its
values, or the timer finds no hold path where the view has a check. The flat port slacks and the boundary constraints that the same
session writes came out byte for byte as before. From ``build/handoff/logs/liberty_SS.out``::

    handoff: SS hold of txp_p0_ready (rise) moved from 493.35 to 487.55 ps, the timer's figure
    handoff: SS hold of txp_p0_ready (fall) moved from 480.11 to 475.19 ps, the timer's figure
    handoff: SS hold of vrd_p0_ready (fall) moved from 496.95 to 491.96 ps, the timer's figure
    handoff: SS hold tables of 1117 inputs compared with the timer, 12 moved, most -5.80 ps at txp_p0_ready (rise)

TT moved the same 12 tables (at most 4.72 ps) and FF moved the four rising ``txp_ready`` tables (at most 3.49 ps).

Hold read-back of the ``txp_ready`` inputs, view minus flat, on release 1.2's layouts:

======  ==============================  ==============================  ================
corner  before                          after                           release 1.1
======  ==============================  ==============================  ================
SS      -6.02, -6.05, -6.03, -6.04 ps   -0.22, -0.26, -0.24, -0.24 ps   -0.04 to -0.26
TT      -4.93, -4.94, -4.94, -4.93 ps   -0.21, -0.23, -0.22, -0.21 ps   -0.06 to -0.22
FF      -3.66, -3.67, -3.67, -3.67 ps   -0.17, -0.19, -0.19, -0.18 ps   -0.09 to -0.22
======  ==============================  ==============================  ================

The values are for ports 0 to 3. No other port's row of the read-back changed. The read-back still fails::

    timing: SS: worst hold difference +11.8 ps at scan_in[5]
    timing: FAIL 4 faults
    timing: TT: worst hold difference +9.4 ps at scan_in[5]
    timing: FAIL 4 faults
    timing: FF: worst hold difference +7.8 ps at scan_in[5]
    timing: FAIL 4 faults

The instance and SPEF checks passed, and ``make check-handoff-bad-inputs`` passed 11 of 11.

``tools/handoff.mk`` now takes the top's database, netlist, DEF and GDS from ``HANDOFF_TOP_ODB``,
``HANDOFF_TOP_NETLIST``, ``HANDOFF_TOP_DEF`` and ``HANDOFF_TOP_GDS``, which follow ``HANDOFF_TOP`` (by default the
top's ``5_final`` files). ``make handoff HANDOFF_TOP=build/ecru_pgv_eco/final`` points the views at an ECO'd top.

Open
----

* The 12 ``scan_in[4]`` and ``scan_in[5]`` figures stay outside the tolerance at every corner, as in release 1.2.
* The partition's abstract, which the top's layout and sign-off read, still asks about 6 ps too much hold at
  ``txp_ready`` at SS. It errs on the safe side and was left as it is, since the top's start database must not
  change.
* The new stopping conditions of the hold comparison were not run on bad inputs. No bad-input test covers them.
* Setup tables are not compared with the timer. Setup of these ports read back within 0.2 ps.
* No hand-off rule reads ``HANDOFF_TOP_DEF`` yet. The views were not written from an ECO'd top, whose files do not
  exist yet.
