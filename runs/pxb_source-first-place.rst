pxb_source: first placements
============================

The first placements of the partition decided three things: whether the
floorplan holds the data flow, whether the placed design meets 740.7 ps at the
slow corner with the scan flops and clock gates in, and whether the layout's
timing should read as the sign-off does.

The first runs used the planned core of 158.76 x 88.56 um at a queue depth of
6, and met the clock with 45 ps to spare. The router's timing was then set to
read paths as the sign-off does (a hook kept with the tools). It reads the same
paths about 40 ps slower, and repair added 1,980 buffers in place of 740 to
meet the clock again. The flow keeps that reading, since slack that only the
layout sees would be lost at sign-off.

The queue depth was then set to 7 (see the run on the queue depth), and the
core was recomputed from the synthesized area at 66%: 148.39 x 83.16 um. The
tag macros had to move below the vertex macros, because the narrower core no
longer leaves a channel of 14 um or more between the two (a narrower row gets
no taps). The placed design still meets the clock. This last run also stopped
timing the ports against an estimate of the clock tree during placement, a
step that only the router's own placer has. It met the clock with 16 ps to
spare, where the same floorplan with the estimate had 7 ps.

.. code-block:: text

   scan stitch: 13441 flops in 16 chains of 840 841
   [INFO RSZ-0040] Inserted 533 buffers.
   [INFO DPL-0009] Utilization: 78.3%
   Startpoint: u_binner.box_x_max[0]$_SDFFE_PP0P_
   Endpoint: u_binner.columns[1]$_SDFF_PP0_
                                    16.28   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
     - area (um2)
   * - depth 6
     - 158.76 x 88.56
     - 45.1
     - 0
     - 19.3
     - 8,958
   * - depth 6, sign-off reading
     - 158.76 x 88.56
     - 6.4
     - 0
     - 8.4
     - not kept
   * - depth 7, sign-off reading
     - 148.39 x 83.16
     - 16.3
     - 0
     - 9.5
     - 9,649

The worst paths all run in the binner, from the bounding box registers to the
covered columns and rows (``tx_max - tx_min >= 3`` and the range modulo 4): 17
cells after the register, six of them full adders, and no long wire. They are
logic paths, which the floorplan cannot shorten. The binner's registers land
in the south-west corner, far from the read stage, without cost to these
paths.

Slack here is at the slow corner on estimated wires with ideal clocks, so the
clock tree's skew and the hold at the fast corner are not yet seen. The placed
utilization of 78% leaves little room for the tree and hold buffers, and
routing at that density on M2 to M6 is untried.
