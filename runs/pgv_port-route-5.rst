pgv_port-route-5: scan chains by clock leaf, and room for the top on the ready inputs
=====================================================================================

Two changes from route-4, with the RTL, the floorplan and the first stitch unchanged.

The chains were stitched after global placement by location alone, so 3,013 of the 5,436 links joined flops of
unlike clock leaves. At FF two in five of those links needed a hold buffer and no link within a leaf did: 1,342
hold buffers sat on paths that only shift. The tree stage now stitches the chains again by leaf
(``restitch_by_leaf`` in flow/common.tcl): the leaves are sorted west to east by their flops' centre and cut into
16 equal columns, as at the first stitch, so each chain keeps its scan pins on the south edge under its column. A
chain runs north through the west half of its column's leaves and back south through the east half, taking each
leaf's flops in nearest-neighbour order. 277 links still cross leaves (one at each leaf boundary). A lock-up latch
at each of them would cost one cell per crossing, while the hold repair needed 193 buffers for all 277, so the
chains cross leaves without latches.

Counted from the top's own registers, as the top's sign-off counts the block's budgets, the hand-off views and
flat timing read setup at SS on the eight engine ready inputs (``txp_p<p>_ready``, ``vrd_p<p>_ready``) 18.3 ps
short. The partition's paths from ``vrd_ready`` and ``txp_ready`` had 58.7 and 62.0 ps at the partition's own
budget, against the 40 ps that the flow's margin set. The flow now repairs those two inputs against 540 ps in
place of 505 ps (``flow_input_delays``); they keep 106.3 and 99.4 ps, and the block's worst port at SS reads
+25.6 ps in the hand-off check.

The whole run was ``signoff run signoff/pgv_port.toml -j 8 -D port_build=build/pgv_port --record``, in 18
minutes.

Cells by class
--------------

From ``make cell-classes`` on the final netlists:

===============================  ================  ================
class                            route-4           route-5
===============================  ================  ================
synthesized                      24,143            23,992
clock tree                       394               464
port buffers                     693               693
setup and slew repair            1,284             1,437
hold repair, functional paths    2,260             2,574
hold repair, shift-only paths    1,342             193
all placed cells                 30,116            29,353
rows used (cells and taps)       46.2%             45.7%
core used (cells and macros)     55.6%             55.2%
===============================  ================  ================

Most of the functional hold buffers (about 1,700) lie behind the input ports, whose hold the flow repairs as if
their data came 25 ps early, the room that the top needs for its derates. The rest of the shift of cells between
classes comes from the repair of the ready paths.

Sign-off
--------

================================  ==========================  ==========================
figure                            route-4                     route-5
================================  ==========================  ==========================
setup WNS, SS / TT / FF           +26.9 / +82.9 / +94.3 ps    +19.3 / +82.3 / +95.0 ps
hold WNS, FF / TT / SS            +6.0 / +10.7 / +19.6 ps     +7.6 / +13.4 / +19.2 ps
cell area                         4,634 um2                   4,579 um2
die area (goal at most 14,014)    14,014 um2                  14,014 um2
clock skew / port skew            37.4 / 29.6 ps              32.2 / 24.7 ps
static IR drop                    0.17%                       0.17%
power                             29.9 mW                     29.9 mW
DRC / router violations           0 / 0                       0 / 0
coverage, mutants                 100%, 100%                  100%, 100%
================================  ==========================  ==========================

The last lines::

    PASS  mutants      2 of 2 items passed, 879 s
    PASS  power        3 of 3 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS pgv_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift of the final netlist passes through all 16 chains (``make scan-shift-pgv_port``).

Not met
-------

The core is 55.2% used after routing against the specification's 53%. The DRC deck judged its sampled windows
only.
