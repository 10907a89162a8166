ecru_pgv-drop-1: power grid and bumps against the drop estimate
================================================================

The top's grid feeds the partitions through M7 straps that cross their M6 pins, with an M8 and M9 mesh above that
takes the current from the bumps. The drop was estimated on the placed top at the slow corner (0.63 V), with each
partition drawing 114 mW (its placed netlist at the typical corner with the default activity, 12 mW of it in its
macros) and each statistics macro 3 mW, 503 mW in all. M8 and M9 were given a resistance of 0.01, since the
platform gives them none.

Cause
-----

The first grid had M7 straps every 10.8 um, M8 every 19.2 um and M9 every 25 um, and bumps in two rows, 50 um apart
on each rail. Those bumps stood 12.5 um apart, so 16 um pads would have overlapped, and the drop read 6.8%::

    flow: drop on VDD: 42.60 mV, 6.76% of 0.63 V, fed by 27 bumps

With M9 taken as free of resistance the drop fell to 2.8%, and with M8 free as well to 1.9%, so the mesh and the M7
straps each carried a large share.

Fix
---

The bumps are now a checkerboard of 25 um pads pitch, four rows and 28 columns, so that each rail has a bump every
50 um along a row and the rows alternate. The M7 pitch is halved to 5.4 um, the M8 pitch to 9.6 um and the M9 pitch
to 12.5 um. The same points stand as the sign-off configuration's power sources.

==============================================  ============  ============
grid                                            VDD drop      VSS drop
==============================================  ============  ============
first grid, two bump rows                       6.76%         6.29%
first grid, checkerboard bumps                  3.56%         3.87%
M7 at 5.4 um                                    2.86%         2.92%
M7 at 5.4 um and M8 at 9.6 um                   2.00%         1.76%
M7 at 5.4, M8 at 9.6 and M9 at 12.5 um          1.83%         1.07%
the same on the current RTL (make drop)         1.70%         1.36%
==============================================  ============  ============

Wider M9 straps (3.2 um) changed nothing once the bumps were a checkerboard. The limit for the top is 2.0% of each
rail, and make drop-ecru_pgv fails above it.

Not checked
-----------

This is an estimate. The activity is a default, not the workload's, the corner is the slow one, the layer
resistances are the platform's values, not sign-off's, and the partitions' drop inside their own grid is not in it.
Sign-off's own drop check needs the routed top and the workload, and has not run.
