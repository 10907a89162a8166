ecru_pgv_eco-5: release 1.5's ECO'd top under the frozen table's except list
============================================================================

The ECO'd top of release 1.5 (``build/ecru_pgv_eco``, byte for byte the layouts of ecru_pgv_eco-4 and of run
release-1.5, digests ``065294b6...`` for ``5_final.def`` and ``e5e4de64...`` for ``5_final.gds``) was signed off
again with one change to its sign-off configuration: the frozen table now excepts the 32 changed nets of the
committed ECO list. No layout, script, RTL or bench changed.

Sign-off's layer item counts the wires, vias and fill on a layer, and files a via under both metals that it joins.
Each first via (VIA12) that the ECO puts on a cell's M1 pin is therefore an M1 change, and in run release-1.5 the
frozen M1 item failed on the 32 changed nets (125 such vias). M1 stays among the frozen layers, judged on every other
net of the top, and ``except`` names the 32 nets with the reason that each new via's M1 pad lies inside its pin, so
the M1 mask does not change. The table has one except list, which reaches every one of its items for those names:
the port, pins and pin order of ``ahb_hprot[1]``, and V5 to V9 and M6 to M9 of the 32 nets. Sign-off's report notes
only the changes that the list excused, so it cannot show that reach. The ECO's own checks cover it instead: the
mask comparison of the streamed layouts allows only V1 to V4 and M2 to M5 to change and finds the M1 mask equal to
the start's, and the pin map check finds every pin of the ECO'd top where the map puts it. ``make
check-frozen-except`` holds the except list to the ECO list's changed nets as equal sets, and sign-off fails an
except name that matches no change, so the list cannot go stale or grow.

The frozen check alone, on the same build, before and after the change
(``signoff run signoff/ecru_pgv_eco.toml --only frozen``):

=================================  ================================  ================================
item or figure                     without the except list           with it
=================================  ================================  ================================
ports, pins, pin_order, outline    pass, 0 changes                   pass, 0 changes
placement, base_layers             pass, 0 changes                   pass, 0 changes
clock_tree                         pass, 0 changes                   pass, 0 changes
layer/M1                           fail, 32 changes (each a VIA12)   pass, 32 changes allowed by the list
layer/V5 to V9, M6 to M9           pass, 0 changes                   pass, 0 changes
listed (stale except names)        not judged                        pass, 0 names that match no change
items passed                       16 of 17                          18 of 18
cells added, removed               0, 0                              0, 0
cells resized, moved               0, 0                              0, 0
nets rerouted                      32                                32
=================================  ================================  ================================

From the two runs::

    OPEN  frozen       16 of 17 items passed, 68 s
            fail layer/M1: 32 changes: _09423_ (VIA12 new at 16.983 71.739), _09615_ (VIA12 new at 25.785 59.211), ...
    PASS  frozen       18 of 18 items passed, 71 s
            note: layer/M1: frozen.except allows 32 changes

The whole sign-off of the ECO'd top was then run with the release bars on the same build (``signoff run
signoff/ecru_pgv_eco.toml -j 7 --release``, 47 minutes beside other work), with release 1.4's partition run::

    PASS  frozen       18 of 18 items passed, 107 s
    PASS  slack        36 of 36 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 2793 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ecru_pgv_eco: 32 passed; not applicable: antenna, faults

Its figures equal run release-1.5's: setup +46.5 ps at SS and hold +7.8 ps at FF in both modes, power 106.1 mW at
TT, static drop 0.86%, 23,507 placed cells, coverage 100% and 99.5%, mutants 90% and 95% (27 of 30, 19 of 20).
The run release-1.5.1 repeats it from a fresh clone.
