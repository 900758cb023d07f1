merida_pxb: the sign-off's drop with the partition's pins in pieces
====================================================================

The sign-off's static drop check at the top reads 5.80% on VDD and 6.06% on
VSS against the specification's 2.1%, with the worst point at the middle of
a partition (``u_source5`` at 397.44, 49.42 um on VDD). Each partition draws
85.27 mW, or 122 mA at 0.7 V, and its abstract gives each rail as 20 M6
straps 148.4 um long. The check draws a placed block's current at one node in
the middle of each pin shape, so about 6 mA runs along each strap, from the
M7 crossings into that node. In the partition the cells draw it along the
whole strap, through the M5 straps below.

The check was run once more on the same layout, with the same powers, feed
points and sheet resistances. Only the abstract that it reads was changed:
``make drop-pin-pieces`` cuts each supply pin rectangle into 14 abutting
pieces of about 10.6 um, close to the M7 pitch of 10.8 um, so that the metal
is the same and every piece meets at least one M7 strap of its rail.

.. code-block:: text

   fail drop/VDD: 5.8007 % (at most 2.1), 40.6 mV at u_source5 (397.44, 49.416)
   fail drop/VSS: 6.0633 % (at most 2.1), 42.4 mV at u_source2 (397.44, 194.918)

   pieces:
   1.122 % (at most 2.1), 7.85 mV at u_crossbar.out_flit[340]$_SDFF_PP0_ (246.051, 139.59)
   1.2381 % (at most 2.1), 8.67 mV at rebuffer1788 (245.808, 139.86)

.. list-table:: Worst static drop at the top, percent of 0.7 V
   :header-rows: 1

   * - supply pins of the partition, as read
     - VDD
     - VSS
     - worst point
     - run
   * - 20 straps a rail (the flow's abstract)
     - 5.80
     - 6.06
     - middle of a partition
     - whole sign-off of commit "README and docs: one make signoff from a
       clean clone; the top's drop as the sign-off and the own check read it"
   * - 280 pieces a rail
     - 1.12
     - 1.24
     - crossbar registers in the spine
     - ``make drop-pin-pieces``, commit "Drop experiment: the sign-off's top
       drop check with the partition's supply pins in pieces", on the same
       layouts

With the current drawn where the cells draw it, the worst point moves from
the partitions to the spine, and both rails stay under 2.1%. The miss comes
from where the check places a block's current, not from the top's grid.

The pieces were not taken into the flow, so the row in signoff/pending stays
open with its ``tool:`` reason. The top's M6 to M7 via arrays are made against
the pin shapes, and a cut that falls under an M7 strap could split an array.
A layout built from such an abstract was neither routed nor checked for DRC,
and it had no whole sign-off run. The partition's own drop (0.28%) comes on
top of either figure.

The experiment led to the abstract that the flow now writes, one piece for
each M7 crossing (run record "pxb_source: the abstract and the timing views"),
and its make target and script were removed.
