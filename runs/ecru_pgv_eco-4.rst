ecru_pgv_eco-4: release 1.5's metal-only ECO on release 1.4's routed top
=======================================================================

Release 1.5 refuses writes and ``STATS_CLEAR`` reads to user transfers and adds ``STATUS.denied`` and
``STATUS.revision``. The fix is made of 17 spare cells of clusters 29, 22 and 27 on release 1.4's final top, whose
rebuilt DEF and GDS equal run release-1.4's digests. The run was ``make gds-ecru_pgv_eco`` (mapping, rewire, route
of the changed nets, splice, finish, GDS), then sign-off of the ``ecru_pgv_eco`` configuration with ``--record``
at twelve threads, ``make own-checks-eco`` and ``make handoff``.

The mapping defines each tapped net by its function of the slave's ports and registers and takes the net of
release 1.4 that computes it, is driven by a cell and is wired below V5. Two of the plan's natural taps reach V5:
the buffered ``ahb_hwrite`` (``net55``, on M6) and the transfer decode (on M6). The mapping read the inverted write
(``_09622_``) and the slave's take condition (``_09423_``, with ``net4249`` on M7 left aside) in their place. The
first try at the mapping took every tapped net's candidates from the whole netlist, and the cached simulation values
hid most of them; candidates are now the cell-driven nets outside the stimulus.

::

    eco_map: tap take = _09423_ (a transfer taken by the slave: hsel, hready and htrans[1] with phase neither CORE nor ERROR)
    eco_map: tap bad_word = _16488_ (the legality check's size and alignment term: hsize not 2 or haddr[1:0] not 0)
    eco_map: 17 spares used, 32 nets changed, 53 pin connections
    flow: ECO route: 32 nets routed on M2 to M5, no violations, none open (5.3 s)
    eco_splice: total 8.694 13.176 356.022 165.696 VIA12:125,VIA23:123,VIA34:122,VIA45:175
    flow: final: worst slack 29.1 ps, total 0 ps, hold 10.2 ps

No timing repair was needed, so no spare buffer was spent on timing: the paths through the spares have more than
400 ps of setup at SS and 26 ps of hold at FF on the router's extraction.

Sign-off's frozen table found ports, pins, pin order, outline, placement, base layers, clock tree and the layers V5
to V9 and M6 to M9 unchanged, no cell added, removed, resized or moved, and 32 nets rerouted, the list's count. Its
M1 item fails, because it files each via under both metals that it joins, and every new first via on a cell pin
then counts as an M1 change. The mask comparison of the two streamed layouts finds the M1 mask unchanged, since
each new via's M1 pad lies inside its pin, and the item stays open with a ``tool:`` reason::

    check_masks: M1: 115 own shapes of the top differ, all inside shapes of the same layer, so the mask is unchanged
    check_masks: masks changed: M2, M3, M4, M5, V1, V2, V3, V4 (8 of 18 metal and via masks)

The bench's first privilege run failed in Verilator alone: the simulator passed a function's result to a class
constructor as zero, so every privileged ``STATUS`` read of the bench was a user read, and ``denied`` never cleared.
The four-state simulator passed the same run. The bench now passes such values through variables.

=====================================  ======================  ======================
figure                                 ecru_pgv-route-7 (1.4)  ecru_pgv_eco-4
=====================================  ======================  ======================
setup at SS (sign-off)                 +43.9 ps                +46.5 ps
setup at TT / FF (sign-off)            +188.5 / +249.9 ps      +188.6 / +249.6 ps
hold at FF (sign-off)                  +7.8 ps                 +7.8 ps
cells (placed), added, removed         23,507                  23,507, 0, 0
spares in use                          none                    17 (clusters 22, 27, 29)
nets rerouted                          none                    32
masks changed                          none                    V1 to V4, M2 to M5
hand-off read-back, worst port         4.4 ps                  4.4 ps
ahb_hprot[1] read-back (setup, hold)   unread                  3.0 / 3.7 ps off flat timing
=====================================  ======================  ======================
