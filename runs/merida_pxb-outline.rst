merida_pxb: a 2:1 outline
=========================

The specification's outline is a 2:1 rectangle of at most 119,000 um2. The
layout signed off before it was 480.816 x 244.62 um (width over height 1.966),
with a 59.93 um spine and 8.1 um edge strips. The width stays, since it follows
from three partitions, their channels and the die ends, so 4.3 um had to come
out of the height. The floorplan description (section Outline) derives the new
outline.

The partition was not changed. Its layout, rebuilt at eight threads from a
clean clone, came out identical to the one signed off before (the same final
DEF), so every top run below sees the same partition. Its abstract now gives
each M6 supply strap as one pin piece for each crossing with the top's M7 pairs
(280 pieces a rail), and the partitions' origins stand 15 M7 pitches (157.68 um)
apart, so the M7 pitch went from 10.8 to 10.512 um.

Runs at global route
--------------------

Each top run went from synthesis to global route on the same partition views.
Setup is the worst slack at SS after the global route's repair, and overflow is
the count of global-route edges over capacity after it.

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - M7 pairs
     - setup after the tree
     - setup at global route
     - overflow
   * - the 244.62 um layout, repeated
     - 59.93 um
     - 10.8 um pitch, on the routing grid
     - -50.8 ps
     - -40.8 ps
     - 79
   * - height from the spine
     - 55.6 um
     - 10.512 um pitch, off the grid
     - -56.7 ps
     - -94.6 ps
     - 183
   * - height from the edge strips
     - 59.4 um
     - 10.512 um pitch, off the grid
     - -61.5 ps
     - -101.9 ps
     - 622
   * - height from the edge strips
     - 59.4 um
     - 10.512 um pitch, on the grid
     - -44.9 ps
     - -63.6 ps
     - 160
   * - as above, with pairs over the spine's busiest columns
     - 59.4 um
     - 10.512 um pitch, on the grid, 11 more pairs in the spine
     - -44.5 ps
     - -93.8 ps
     - 9

The M7 pairs were first drawn off the routing grid, so that every partition
would see its crossings at exactly the same place. Off the grid they cost the
spine 15 to 40 ps and several times the overflow, whatever the spine's height,
and the failing paths (geometry inputs, the crossbar's parity into the output
stages) are those that cross the crowded middle of the spine. Snapped to the
64 nm grid, a pair stands at most 24 nm off its nominal place, which leaves
every M6 to M7 via array whole inside its pin piece (``make
check-top-floorplan``).

The edge strips took the height because their cells filled 1.5% of them in the
244.62 um layout. The spine keeps 59.4 um. The spine-only run was not repeated
on the grid, so the two heights were not compared with the grid fixed.

To the end of the flow
----------------------

The last two runs went on through detailed route, the routed repair and the
final report.

.. list-table:: Final report of the layout flow, worst slack
   :header-rows: 1

   * - run
     - func setup, SS
     - func hold, FF
     - shift hold, FF
   * - the 244.62 um layout (sign-off: +3.7 and +2.3 ps)
     - +6.9 ps
     - +4.6 ps
     - +4.6 ps
   * - 2:1 outline, no spine pairs
     - +3.4 ps
     - +0.3 ps
     - +0.3 ps
   * - 2:1 outline, with spine pairs
     - +5.0 ps
     - +4.2 ps
     - +4.2 ps
   * - 2:1 outline, with spine pairs, partition views from plain timing
       (the release layout)
     - +36.7 ps
     - +6.0 ps
     - +6.0 ps

The pairs over the busiest columns cost 30 ps at global route but none after
detailed routing and the routed repair. The flow keeps them, and the IR drop
description gives their effect on the drop. The last row's views are those
of the run record "pxb_source: the abstract and the timing views", whose
earlier views counted the layout stages' sign-off margins twice.

Checks on a bad input
---------------------

The outline check, run on the new layout with the partition's former abstract
(each strap one pin shape), fails every piece:

.. code-block:: text

   top floorplan: 240 supply-pin pieces over 6 partitions, 20 VDD and 20 VSS a partition
   top floorplan: FAIL u_source0 VDD: piece (8.316, 231.904) to (156.708, 232.192) holds 14 via arrays
   top floorplan: ... 200 more
   top floorplan: fail

On the 244.62 um layout it also fails the outline (``die aspect 1.9656
outside 1.995 to 2.005``) and the columns (``u_source1 and u_source2 stand
157.248 um apart, 14.9589 M7 pitches``).

Not checked here
----------------

These runs were read at global route and in the flow's own final report. The
sign-off of the rebuilt layouts is in the top's sign-off excerpt. Thread
counts of two and four gave the same tree and the same slack, so the runs are
comparable although some ran at three or four threads.
