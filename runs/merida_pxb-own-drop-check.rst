merida_pxb: the own drop check on the 1.1 die
=============================================

``make check-top-drop`` runs the layout tool's own drop solver on the top's
final layout with the sign-off's instance powers and each partition at the
power of its own whole sign-off. On the layout of the first release 1.1 build
(commit "Partition: leaf clock buffers centred on their nearest VDD strap
...") it failed, where the sign-off's drop check passes on the same layout:

.. code-block:: text

   power: 25.87 mW in 33580 top cells, 85.69 mW in each of 6 partitions (scale 1), 540.0 mW in all
   VDD: 2.328% (16.3 mV) at u_source5 (418.9220, 49.4070), limit 2.1%: FAIL
   VSS: 2.244% (15.7 mV) at u_source3 (86.1310, 49.7560), limit 2.1%: FAIL
   TOP DROP FAIL

On release 1.0 it read 1.85% and 1.83%.

Where the drop lies
-------------------

The places printed are the partitions' centres, and were first read as the
points where the solver draws each partition's current. They are not. The
solver's network of VDD on that layout, written as a SPICE deck
(``write_pg_spice``) and solved again as a DC operating point by ngspice, holds
each partition's 85.69 mW as 10,758 equal sinks on the nodes of its M6 pin
pieces (22 straps of 489 nodes), so the current is drawn along the pins as
the check means to. The voltage file gives one line for each instance, at its
centre, with the lowest voltage of its nodes.

The lowest VDD node of the deck is the east end of the southmost M6 strap of
``u_source5``, at (496.5, 8.3) um, the die's south-east corner. Of its
16.3 mV, 14.9 mV are already lost on M9 above it: M9 stood only under the
bump columns, and in the checkerboard the corner's nearest VDD bumps stand
one pitch north and one pitch west of it, so the corner's current ran about
60 um along the column's few M9 straps. VSS's worst is the mirror image at
the south-west corner.

The deck showed a second fault. Four M9 pairs under a bump column spanned
20.08 um, 0.08 um more than a pad, so the outer strap of each rail stood
0.04 um outside its pad, and the bump writer, which feeds only straps wholly
under a pad, fed three of each pad's four straps. That is also why five pairs
a column and a pair between the columns, tried after the release build, gained
so little: their added straps were not fed either.

Variants
--------

Three kinds of run: the grid-only analysis of the floorplan (``make
irgrid-top``, 536.5 mW spread by cell counts at 0.63 V, partitions' current
at one point each), the own check on the first 1.1 layout with other bump
sources only (no layout change), and the own check on a routed layout of the
grid. The grid-only figures rank grids; only the routed rows are the check.

.. list-table::
   :header-rows: 1

   * - grid and bump sources
     - run
     - VDD
     - VSS
   * - four M9 pairs a column, three of four straps fed at three points
       (first 1.1 build)
     - grid-only; own check
     - 2.74%; 2.328%
     - 2.69%; 2.244%
   * - five pairs a column
     - own check, routed variant
     - 2.262%
     - 2.188%
   * - five pairs a column and a pair between columns
     - own check, routed variant
     - 2.235%
     - 2.163%
   * - as built, fourth strap fed, three points
     - own check, sources only
     - 2.258%
     - 2.173%
   * - as built, three straps fed along the pad (13 points)
     - own check, sources only
     - 2.134%
     - 2.079%
   * - as built, four straps fed along the pad (12 points)
     - own check, sources only
     - 2.102%
     - 2.042%
   * - four pairs a column 1.02 um apart, four straps fed along the pad
     - grid-only
     - 2.50%
     - 2.42%
   * - M9 pairs over the whole die every 5.0 um, four straps fed at three
       points
     - grid-only
     - 2.15%
     - 2.25%
   * - M9 pairs over the whole die every 5.0 um, four straps fed along the
       pad (release 1.1)
     - grid-only; own check, routed
     - 2.06%; 1.622%
     - 2.16%; 1.667%

Feeding a pad's straps along its whole length is the model of a pad that
joins each strap under it over its length; it moves the figure by about 0.1
point. The M9 over the whole die is the fix: the top routes no signal above
M7, so M9 carries power only, and pairs 1.48 um wide every 5.0 um (1.02 um
apart, ten to a bump pitch) put four straps of each rail wholly under every
pad. The bump writer now stops on a pad that covers fewer straps than the
settings ask for, and did so on the first 1.1 floorplan ("bump VDD at
(27.72, 26.36) covers 3 M9 straps of its rail wholly, not 4").

The routed row comes from the top's flow on the new grid, with the sign-off's
power check of that layout (``--only levels,power,ir``, the partition's
report of the first 1.1 build) giving the top's instance powers:

.. code-block:: text

   power: 25.86 mW in 33598 top cells, 85.69 mW in each of 6 partitions (scale 1), 540.0 mW in all
   VDD: 1.622% (11.4 mV) at u_source5 (418.9220, 49.4070), limit 2.1%: pass
   VSS: 1.667% (11.7 mV) at u_source3 (86.1310, 49.7560), limit 2.1%: pass
   TOP DROP PASS

Flow timing stayed at +57.2 ps setup (SS) and +6.1 ps hold (FF). The release
build's own figures are in the README, section Release 1.1.
