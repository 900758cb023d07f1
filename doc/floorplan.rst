Merida-PXB floorplan
====================

The floorplan follows the data flow. The six geometry streams enter at the
north and south edges, and each partition works from its die edge towards the
middle of the die. There the flit buses meet in a spine that runs east to
west, with the arbiter and the crossbar at its centre. The rasterizer outputs
leave at the east end of the spine and the link outputs at the west end.

The plan's figures stand beside the measured ones. The measured column gives
what the layouts built by ``make signoff`` at the commit named in the README
came to.

Outline
-------

The specification's outline is a 2:1 rectangle of at most 119,000 um2, with
partitions of at most 12,720 um2 that start at 66% utilization, and plain
channels of at most 10 um. The outline is derived below from the partition's
measured area, the spine cut and the channels.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
   * - cells per partition
     - 48,000
     - 35,567 synthesized, 46,604 in the final layout with scan, tree and
       repair buffers (fillers, decaps and taps aside; release build)
   * - partition outline
     - 159 x 89 um
     - 149.472 x 84.24 um (12,592 um2), core 148.392 x 83.16 um
   * - partition utilization
     - 66%
     - 67.8% synthesized (8,372 um2 on a 12,340 um2 core), 77% with scan
       flops and taps, 85% routed
   * - channels between partitions
     - 8 um
     - 8.208 um
   * - die ends (west, east)
     - 8 um
     - 7.776 um, 8.208 um
   * - north and south edge strips
     - 8 um
     - 6.204 um and 6.216 um
   * - spine height
     - 60 um
     - 59.40 um
   * - die outline
     - 510 x 255 um
     - 480.816 x 240.3 um (115,540 um2, width over height 2.0009)

The partition holds about 36,000 synthesized cells and eight macros: four
``fakeregfile_128x64`` of 8.36 x 33.6 um for the vertex buffer and four
``fakeregfile_64x64`` of 8.36 x 28.0 um for the tags. Its core is set from the
synthesized area at 66% utilization, 2,748 sites by 308 rows (148.392 x 83.16
um), with a 0.54 um margin all round. It was sized on the netlist of the RTL
freeze (8,137 um2), and the current netlist fills it to 67.8%.

The die's width follows from the partitions. Three partitions stand in a row,
and their origins stand 157.68 um apart, which is 15 pitches of the top's M7
supply pairs (10.512 um) and 365 steps of the 0.432 um grid on which a
partition's tracks line up with the top's. The channels are then 157.68 -
149.472 = 8.208 um wide. With 7.776 um at the west end and 8.208 um at the east
end, the width is 3 x 149.472 + 2 x 8.208 + 7.776 + 8.208 = 480.816 um.

The height is half the width, rounded to whole rows of 0.27 um, so 890 rows or
240.3 um. Two partitions take 168.48 um of it. The rest is shared by the spine
and the two edge strips.

.. list-table:: Height of the die
   :header-rows: 1

   * - part
     - height
   * - south edge strip
     - 6.216 um
   * - south partitions
     - 84.24 um
   * - spine
     - 59.40 um
   * - north partitions
     - 84.24 um
   * - north edge strip
     - 6.204 um
   * - die
     - 240.3 um

The edge strips hold only the geometry ports' input buffers and the wires that
run straight from each port pin into its partition pin. In the last layout of
the 244.62 um tall die their cells took 1.5% of the strips' area, so the strips
give up the 4.3 um that the 2:1 outline takes from the height, and the spine
keeps nearly all of its 60 um. The spine cut needs about 44 um (section Spine),
so 15 um remain for the crossbar's local wiring, the clock trunk and the
straps. A spine of 55.6 um, with the 4.3 um taken from it, was also routed
globally. Both heights were first tried with the M7 pairs off the routing
grid, and there the grid, not the height, decided the result (run record
"merida_pxb: a 2:1 outline").

A second way was set against this one: a partition reshaped to about 152.5 x
82.7 um, with the spine kept at 60 um. With the partitions' origins on the M7
pitch, that shape leaves channels of about 5 um, and it needs a new partition
layout and sign-off. It was not built, since the strips alone give the height.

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

Scan inputs and outputs stand on the west and east edges, at the spine side.
In the north row the chains run from one partition to the next along the row.
The top chains the partitions in the order 0, 1, 2, 5, 4, 3, so in the south
row each hop (2 to 5, 5 to 4 and 4 to 3) runs 214 to 307 um along the spine
edge, 16 wires a hop. They are counted among the control wires of the spine
cut.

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

M2, M4 and M6 run east to west in the spine, and M3, M5 and M7 north to
south. M2 mostly serves the cells. The top has no M4 to M6 straps, but each M7
supply strap reaches the rails of its net through a stack of vias at every
other row, whose pads take about two M4 tracks and two to three M6 tracks per
rail where the strap passes. M4 has 20.8 tracks per um and M6 15.6 tracks per
um, so at 60% use an open cut takes about 21.8 wires per um of spine height,
and fewer where it passes a strap.

.. list-table:: Spine cut
   :header-rows: 1

   * - wires
     - height needed at 21.8 wires per um
   * - 825 flit bus wires
     - about 38 um
   * - 895 wires with the control wires
     - about 41 um

Under the via stacks of a strap, M4 and M6 keep about 13 and 7 to 8 free
tracks per um, which at 60% use gives room for only 12.5 to 13.4 wires per um,
so 895 wires would need about 70 um of spine there. The buses pass each strap
column over a short length, and they change tracks around the stacks, so the
cut is proven by the global and detailed route rather than by this count. The
global route of the 59.4 um spine overflows on a few edges at the crossbar
only, and the detailed route is clean (run record "merida_pxb: a 2:1
outline").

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
     - straps in the partition, its supply pins on M6, none in the top
   * - M7
     - top only
     - straps over the whole die, and pairs over the spine's busiest columns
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
each rail has one bump per 5,000 um2. On the 480.816 x 240.3 um die that is a
grid of 10 by 5 bumps, 25 for each rail. Each bump is a 20 um pad, fed where the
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
     - 0.98% (VDD) and 1.04% (VSS) by the sign-off of the release build, with the partition's supply pins in pieces
       (IR drop description); 1.85% and 1.83% by ``make check-top-drop``
   * - whole die
     - from the bumps to any rail
     - 2.4%
     - at most 1.32% (the two levels' worst added)

The virus power was first estimated at about 1.3 W/mm2, about 170 mW over the
planned 510 x 255 um die or 270 mA at 0.63 V, with 64.8 mW in the 48 macros
(1.5 mW per 128x64 and 1.2 mW per 64x64 macro). The grid-only drop analysis of
the top floorplan (``make irgrid-top``) still runs at that estimate, which is
3.6 times below the virus power that the sign-off measured (537 mW, 85.3 mW a
partition and 25.7 mW for the top's own cells). It shows where the grid is
weak, but only the sign-off's drop check at the measured power holds the
grid to its share. The macro powers are the specification's figures for IR
analysis and remain estimates.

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
     - 75.7 ps at SS and 53.3 ps at FF, the spread of clock arrival over every register and macro
       clock pin, flat, without uncertainty or derate (release build)
   * - partition insertion delay
     - set by the partition's tree
     - 175 to 226 ps at SS, 104 to 133 ps at FF
