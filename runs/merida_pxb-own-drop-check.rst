merida_pxb: the own drop check on the 1.1 die
=============================================

``make check-top-drop`` runs the layout tool's own drop solver on the top's
final layout with the sign-off's instance powers and each partition at the
power of its own whole sign-off. On the release 1.1 layout it failed, where
the sign-off's drop check passes on the same layout:

.. code-block:: text

   power: 25.87 mW in 33580 top cells, 85.69 mW in each of 6 partitions (scale 1), 540.0 mW in all
   VDD: 2.328% (16.3 mV) at u_source5 (418.9220, 49.4070), limit 2.1%: FAIL
   VSS: 2.244% (15.7 mV) at u_source3 (86.1310, 49.7560), limit 2.1%: FAIL
   TOP DROP FAIL

Both worst places are the middles of partitions, where the solver takes each
partition's current. On release 1.0 it read 1.85% and 1.83% at the same kind
of place.

After the release build, two more M9 variants were built from the same
placed top, each through the top's flow, the sign-off's levels, power and drop
checks (``--only levels,power,ir``) and the own check. The main branch was
not changed, since each variant needs the top's whole sign-off again.

.. list-table::
   :header-rows: 1

   * - top grid
     - own check VDD, VSS
     - setup SS, hold FF (flow)
   * - four M9 pairs a bump column (release 1.1)
     - 2.328%, 2.244%
     - +57.2 ps, +6.0 ps
   * - five pairs a column
     - 2.262%, 2.188%
     - +56.3 ps, +6.0 ps
   * - five pairs a column and one midway between columns
     - 2.235%, 2.163%
     - +56.4 ps, +6.0 ps

More M9 metal gains less than 0.1 points, so M9 does not set the figure. The
current reaches a partition's middle through the M7 pairs and the
partition's M6 pieces, and the next runs should try M7 and M8 over the
partitions, or read how the solver attaches a hardened block's current. The
sign-off's drop of the variants was not read.
