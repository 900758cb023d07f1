pxb_source: the abstract and the timing views
=============================================

The partition's abstract and its Liberty views are the project's hand-off
view of the block, and the top is built and signed off on them. Two faults of
the earlier views were found and mended on the layout of the 2:1 outline,
with the partition's layout unchanged.

Supply pins
-----------

The earlier abstract gave each M6 supply strap as one pin shape, 148.4 um
long. The sign-off's drop check draws a block's current at the middle of each
pin shape, so it loaded the top at 20 points a rail, in the middle of each
partition, and read 5.80% on VDD and 6.06% on VSS against 2.1%. The abstract
stage now cuts each strap into one piece for each crossing with the top's M7
strap of that rail, midway between crossings, by query of the routed
database. The pieces are 10.512 um long (the end pieces 10.58 and 11.67 um),
280 a rail.

.. list-table:: The sign-off's drop check at the top, same layout and powers
   :header-rows: 1

   * - abstract
     - VDD
     - VSS
     - worst place
   * - whole straps, on the 244.62 um tall layout
     - 5.80%
     - 6.06%
     - ``u_source5`` at (397.44, 49.42)
   * - one piece a crossing, 2:1 layout without the spine pairs
     - 1.20%
     - 1.12%
     - ``clkbuf_leaf_1_clk_trunk_2`` at (240.41, 120.15)

The whole-strap figure is from the whole sign-off of commit "README and docs:
one make signoff from a clean clone; the top's drop as the sign-off and the
own check read it". The pieces figure is from the sign-off's drop check
alone, on the layout of the 2:1 outline before the spine pairs were added.
The figures of the final layout are in the README.

Timing views
------------

The hand-off check of the views against the partition's own routed timing
(``make check-handoff-liberty``, 41 ports, setup, hold and the early and late
clock-to-output at SS and FF) found the views 34 to 141 ps pessimistic. The
final database keeps the margins that the layout stages hold for the
sign-off, and the views were written with them. The top's timing adds its own
derates to every arc of a view, so the margin was counted twice. Written from
plain timing, the views agree with the routed partition within 0.22 ps, and
their clock insertion delays are unchanged, so the top's tree is balanced as
before.

.. list-table:: Worst difference, view minus routed partition, SS
   :header-rows: 1

   * - views
     - setup
     - hold
     - late output
     - early output
   * - with the stages' margins
     - +72.6 ps
     - +44.2 ps
     - +141.3 ps
     - -67.7 ps
   * - plain timing (the flow)
     - +0.07 ps
     - -0.07 ps
     - +0.22 ps
     - -0.11 ps

.. list-table:: The top on each set of views, the flow's final report
   :header-rows: 1

   * - views
     - setup SS
     - hold FF
     - setup after the tree
     - setup at global route
   * - with the stages' margins
     - +5.0 ps
     - +4.2 ps
     - -44.5 ps
     - -93.8 ps
   * - plain timing
     - +36.7 ps
     - +6.0 ps
     - -5.3 ps
     - -40.6 ps

The flat timing of both levels, which reads the partitions' own netlists and
parasitics and no view, read +39.9 ps of setup on the earlier layout, where
the top's sign-off read +3.7 ps. With plain views the two agree far closer
(README).

Not checked here: the top's own views, which are written the same way, were
not compared with the top's routed timing.
