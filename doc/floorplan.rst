Merida-PXB floorplan
====================

The floorplan follows the data flow. The six geometry streams enter at the
north and south edges, and each partition works from its die edge towards the
middle of the die. There the flit buses meet in a spine that runs east to
west, with the arbiter and the crossbar at its centre. The rasterizer outputs
leave at the east end of the spine and the link outputs at the west end.

Every figure in this description is planned, and the measured column gives
what the final layouts of commit "Top: the V6 arrays of the grid's stacks at
the kit's cut pitch" came to.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
   * - cells per partition
     - 48,000
     - 35,567 synthesized, 46,361 placed with scan, tree and repair buffers
   * - partition outline
     - 159 x 89 um
     - 149.47 x 84.24 um (core 148.39 x 83.16 um)
   * - partition utilization
     - 66%
     - 66% synthesized, 77% with scan flops and taps, 85% routed
   * - spine height
     - 60 um
     - 59.9 um
   * - channels between partitions
     - 8 um
     - 8.2 um
   * - north and south edge strips
     - 8 um
     - 8.1 um
   * - die outline
     - 510 x 255 um
     - 480.82 x 244.62 um (117,617 um2)

The partition holds 48,000 cells and eight macros: four ``fakeregfile_128x64``
of 8.36 x 33.6 um for the vertex buffer and four ``fakeregfile_64x64`` of
8.36 x 28.0 um for the tags. The macros take 2,060 um2 of the 14,150 um2 of a
159 x 89 um outline. At 66% utilization the remaining 12,090 um2 holds about
7,980 um2 of cells, for an average cell of about 0.17 um2. The outline is set
again from the synthesized area at RTL freeze.

The die is a 2:1 rectangle. Its width is three partitions and two channels,
3 x 159 + 2 x 8 = 493 um, which leaves about 8.5 um at each end of a 510 um
die. Its height is two partitions, the spine and two edge strips,
2 x 89 + 60 + 2 x 8 = 254 um, rounded to 255 um.

Partitions
----------

``u_source0`` to ``u_source2`` are placed along the north edge, west to east,
as drawn. ``u_source3`` to ``u_source5`` are placed along the south edge,
west to east, mirrored about the x axis. In both rows the geometry ports face
the die edge and the flit ports face the spine. Each geometry port group of
the top (``geo0`` to ``geo5``) is placed on its die edge directly outside its
partition, and the edge strip holds its buffers.

Inside a partition, drawn for the north row, the data flows from the north
edge to the south edge:

- The ingress sits at the north edge, next to the geometry pins.
- The vertex buffer macros are placed beside the ingress.
- The tag macros are placed in the middle, with their pin edges facing the
  lookup logic.
- The owner queues and the flit output run along the south edge, facing the
  spine.

Every macro has its pins on one edge (M4). About 5 um is kept free along each
pin edge for hold buffers, because the macros need 50 ps of hold and have a
typical view only.

.. list-table:: Partition pins (north row, as drawn)
   :header-rows: 1

   * - edge
     - ports
   * - north (die edge)
     - geometry stream (``geo_*``)
   * - south (spine)
     - every other port (``enq``, ``grant``, ``flit*``, ``bist_*``, ``err``,
       ``rst_n``, ``die_id``, ``scan_en``, ``test_mode``), with ``clk`` at the
       middle of the edge
   * - west
     - ``scan_in``
   * - east
     - ``scan_out``

Scan inputs and outputs on the west and east edges let the chains run from
one partition to the next along each row.

Spine
-----

The spine holds, from west to east: the link edge registers at the west end,
the column register stage of the west partitions, the centre register stage
with the arbiter, the credit counters, the crossbar and its output registers
at the centre, the column stage of the east partitions, and the rasterizer
edge registers at the east end. The centre column has its own column stage,
so that every source reaches the crossbar through the same number of
registers.

The narrowest cut of the spine lies between the west and centre columns. It
carries the flit buses of the two west partitions eastwards and the three link
outputs westwards, five buses of about 165 wires each (flit, parity and
sideband), 825 wires in all. About 70 more carry the enqueue pulses, grants,
credits, scan, test and reset, for 895 wires.

Only M4 and M6 run east to west in the spine. M3, M5 and M7 are vertical, and
M2 serves the cells. M4 has 20.8 tracks per um and M6 15.6 tracks per um, so
at 60% use the cut takes about 21.8 wires per um of spine height.

.. list-table:: Spine cut
   :header-rows: 1

   * - wires
     - height needed
   * - 825 flit bus wires
     - about 38 um
   * - 895 wires with the control wires
     - about 41 um
   * - 895 wires, with the M6 tracks that the straps take
     - about 44 um

The remaining 16 um of the 60 um spine serve the local wiring of the
crossbar, the clock trunk and the straps added at hot spots. The first
top-level placement and global route check this figure in the congestion map.

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - signals
     - power
   * - M1, M2
     - both levels
     - cell rails
   * - M3, M4
     - both levels
     - none
   * - M5, M6
     - both levels
     - straps in each level, partition supply pins on M6
   * - M7
     - top only
     - straps over the whole die
   * - M8, M9
     - none
     - straps over the whole die, bumps fed from M9

The partitions own M1 to M6 over their area, so the top's signals cross a
partition only on M7. The top's M7 straps reach the partition supply pins on
M6.

Power grid and bumps
--------------------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps in each
level, and M7, M8 and M9 straps over the whole die. Bumps sit on a 50 um pitch
over the whole outline, VDD and VSS alternating in a checkerboard, so that
each rail has one bump per 5,000 um2. On a 510 x 255 um die that is a grid of
about 10 by 5 bumps, 25 for each rail. Each bump is a 20 um pad, fed where the
M9 straps pass under it. The pitch of the M7 to M9 straps is set from this
geometry, with several M9 straps of each rail under each of its pads.

The static drop is limited to 3% of the supply per rail at 1.25 times the
power of the power-virus workload, so 2.4% at virus power. Static drop is
linear in current, and the drops of the two levels add, so the 2.4% is split
between them.

.. list-table:: IR drop budget at virus power
   :header-rows: 1

   * - part
     - path
     - share
     - measured
   * - partition
     - from its M6 pins to its rails
     - 0.3%
     - 0.280% (VDD), 0.274% (VSS)
   * - top
     - from the bumps to the partition pins and the top's cells
     - 2.1%
     - 1.735% (VDD), 1.784% (VSS) by ``make check-top-drop``; the
       sign-off's check reads 5.80% and 6.06% with each partition's current
       at its pins' middles (doc/ir_drop.rst)
   * - whole die
     - from the bumps to any rail
     - 2.4%
     - at most 2.06% (the two levels' worst added)

The virus power was estimated at about 1.3 W/mm2, about 170 mW over the die
or 270 mA at 0.63 V. The 48 macros take 64.8 mW of it, at the macro power
used for IR analysis (1.5 mW per 128x64 and 1.2 mW per 64x64 macro). Both
figures are estimates. A grid-only drop
analysis of the top floorplan at this current proves the M7 to M9 straps
before placement, and the sign-off IR check at each level gives the measured
figures. The sign-off measured 537 mW at the virus workload (85.3 mW a
partition and 25.7 mW for the top's own cells), over three times the early
estimate. The partition stays within its share; the top stays within its
share by the project's own drop check, with a small margin, and not by the
sign-off's, whose model of the partitions' current is described in
doc/ir_drop.rst.

Clock
-----

``clk`` enters at the west edge and runs as a trunk along the spine to its
centre. From the centre it branches to the six partition clock pins, at the
middle of each partition's spine edge, and to the spine registers. Every
partition carries its own tree, and the top tree is balanced against the
partition's insertion delay at its clock pin. The skew over every register of
both levels is limited to 120 ps. ``tck`` also enters at the west edge and
stays in the top, since only the test access port and the BIST control use
it.

.. list-table:: Clock figures
   :header-rows: 1

   * - item
     - planned
     - measured
   * - skew over both levels
     - at most 120 ps
     - 46.2 ps between arrivals (SS), 103.8 ps in the flat timing with
       uncertainty and derates
   * - partition insertion delay
     - set by the partition's tree
     - 175 to 226 ps at SS, 104 to 133 ps at FF
