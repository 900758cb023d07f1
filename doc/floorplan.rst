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

The specification's outline is a 2:1 rectangle of at most 133,000 um2, with
partitions of at most 14,900 um2 that start at 66% utilization, and plain
channels of at most 10 um. The outline is derived below from the partition's
starting utilization, the top's M7 strap pitch, the channels and the spine.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - release 1.0
     - release 1.1
   * - partition outline
     - 159 x 89 um
     - 149.472 x 84.24 um (12,592 um2)
     - 157.68 x 92.88 um (14,645 um2)
   * - partition core
     -
     - 148.392 x 83.16 um (12,340 um2)
     - 156.6 x 91.8 um (14,376 um2)
   * - starting utilization
     - 66%
     - 77.0%
     - 66.1%
   * - placed utilization (placement stage, before the spare cells)
     -
     - not recorded
     - 69.1%
   * - final utilization (routed, with the tree, repairs and spare cells)
     -
     - 85.3%
     - 74.4%
   * - partitions' origins apart
     -
     - 157.68 um (15 M7 pitches of 10.512 um)
     - 165.888 um (16 M7 pitches of 10.368 um)
   * - channels between partitions
     - 8 um
     - 8.208 um
     - 8.208 um
   * - die ends (west, east)
     - 8 um
     - 7.776 um, 8.208 um
     - 7.776 um, 8.208 um
   * - north and south edge strips
     - 8 um
     - 6.204 um and 6.216 um
     - 3.78 um each
   * - spine height
     - 60 um
     - 59.40 um
     - 59.40 um
   * - die outline
     - 510 x 255 um
     - 480.816 x 240.3 um (115,540 um2)
     - 505.44 x 252.72 um (127,735 um2)

Partition
~~~~~~~~~

The starting utilization is the floorplan stage's own figure: every cell of
the netlist that enters placement over the core area. That netlist holds the
synthesized cells with the 13,981 scan flops already swapped in, the eight
register files, the taps and the end caps, 9,502 um2 in all (9,507 um2 on the
1.1 core, which has more rows and so more end caps). At 66% that needs a core
of 14,400 um2. The release 1.0 core was sized from the synthesized netlist
before the scan swap, so it started at 77.0%, and global placement had to
raise its target density from 0.72 to 0.84.

The core's width is fixed by the top. The partitions' origins stand 16 M7
strap pitches apart (165.888 um, below), and a channel of at least 8 um leaves
at most 157.888 um for the partition. The partition's width is kept on the
0.432 um grid, so 157.68 um (365 steps), which is a core of 156.6 um (2,900
sites) with the 0.54 um margin on both sides. The rows are the even count
nearest to the cell area over 0.66 and the core width: 14,400 / 156.6 = 92 um,
so 340 rows of 0.27 um, 91.8 um. The core of 156.6 x 91.8 um holds 14,376 um2
and starts at 66.1%, and the partition is 157.68 x 92.88 um, 14,645 um2.

The window of 65.5 to 66.5% holds 9,416 to 9,560 um2 of cells on this core,
so the outline has about 53 um2 (0.6%) of room for a larger netlist. It is set
for the owner queue depth of 7. A depth of 6 takes about 1,200 scan flops out
and starts near 63%, which needs a new outline. Two more rows are the most
that the top's edge strips can give up (section Top).

The macro plan keeps its order for the new shape. The vertex macro pairs
stand against the north edge, 29.7 um in from the west and east core edges
(the 1.0 side room of 28.08 um scaled with the width), and the tag row stays
centred below them with its 15 um channels. The extra 8.6 um of height falls
between the tag row and the south edge, where the owner queues and the flit
output face the spine. The spine pins keep their 80 um span at the middle of
the south edge, and the M6 straps keep their 4.32 um pitch over the wider
core.

Top
~~~

The partitions' origins must stand a whole number of the top's M7 strap
pitches apart, so that each of the six placements sees the M7 pairs at the
same places of its outline and one supply-pin abstract serves them all. They
must also lie on the 0.432 um grid, the least common multiple of the site
width (54 nm) and the M1, M3 and M5 track pitches (36 and 48 nm), so that
the partition's tracks line up with the top's. The 1.0 pitch of 10.512 um
meets that grid only at multiples of three pitches, and 15 pitches (157.68
um) are too short for the 157.68 um partition with a channel. The pitch is
therefore 10.368 um, 162 tracks of the 64 nm M7 grid, whose 16 pitches
(165.888 um) are 384 steps of the 0.432 um grid. Every pair then stands
on an M7 track, at the same place in every partition, where the 1.0 pairs
were snapped by up to half a track each. Fifteen pairs cross a partition,
over its M6 straps about 4.9 um inside both ends. The alignment holds in x.
In y the partitions' origins lie on the row grid, and their M4 tracks can lie
up to 36 nm off the top's, which the router takes up at the pins.

With 7.776 um at the west end and 8.208 um at the east end, the width is
7.776 + 2 x 165.888 + 157.68 + 8.208 = 505.44 um. The height is half the
width, 936 rows or 252.72 um, and the die holds 127,735 um2. Two partitions
take 185.76 um of the height, so 66.96 um remain for the spine and the two
edge strips.

.. list-table:: Height of the die
   :header-rows: 1

   * - part
     - height
   * - south edge strip
     - 3.78 um
   * - south partitions
     - 92.88 um
   * - spine
     - 59.40 um
   * - north partitions
     - 92.88 um
   * - north edge strip
     - 3.78 um
   * - die
     - 252.72 um

The spine's height is set by its cut and its own cells (section Spine), and
the edge strips take what is left. Each strip holds 8 rows of the top's cells
between the die's core margin and the row halo of the partitions. In 1.0 the
geometry ports' buffers filled 1.5% of the 6.2 um strips, about 3% of the
3.78 um ones.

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

Scan inputs and outputs stand on the west and east edges, chain j at the
height of its band, spread over the edge. In the north row the chains run
from one partition to the next across the channels. The top chains the
partitions in the order 0, 1, 2, 5, 4, 3, so in the south row the hops 5 to 4
and 4 to 3 run from a partition's east edge to its western neighbour's west
edge, 323.6 um, and the hop 2 to 5 crosses the spine at the east column, 16
wires a hop. They are counted among the control wires of the spine cut.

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
tracks per um, which at 60% use gives room for only 12.0 to 12.6 wires per um,
so 895 wires would need 71 to 75 um of spine there. The buses pass each strap
column over a short length, and they change tracks around the stacks, so the
cut is proven by the global and detailed route rather than by this count. The
global route of the 59.4 um spine overflows on a few edges at the crossbar
only, and the detailed route is clean (run record "merida_pxb: a 2:1
outline").

The least height for the spine is the sum of what the open cut and the
spine's own cells need, since the crossbar's cells and their local wires
take the lower tracks of the height in which they stand. The cut needs 41 um.
The spine's cells came to 3,802 um2 in the release 1.0 layout (tree, repair
and hold buffers included, fillers and taps aside), which at the placement
density of 0.55 over the 503 um of spine rows need 13.7 um. That gives 55 um.
The count does not hold at the strap columns or at the crossbar, whose
columns hold two to three times the mean cell area, so the height was set by
global routes of the 1.1 top at both 55.08 um and 59.4 um (run record "Both
levels: the release 1.1 outline"). At 55.08 um the horizontal layers over the
crossbar overflowed by 366 tracks, and at 59.4 um by 13, so the spine keeps
59.4 um. The edge strips take the remaining 7.56 um.

.. list-table:: Spine utilization, own cells over the spine's rows
   :header-rows: 1

   * - layout
     - spine rows
     - own cells
     - utilization
   * - release 1.0 (480.816 um die)
     - 27,786 um2
     - 3,802 um2
     - 13.7%
   * - release 1.1 (505.44 um die)
     - 29,215 um2
     - 3,890 um2, of which 36 um2 are spare cells
     - 13.3%

The spine is 5% longer in 1.1 at the same height, and its cells stand 3%
less dense. A change of the spine's own drop between the two releases
that follows that share comes from the longer spine, not from the fixes of
the drop.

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
over the whole outline, VDD and VSS alternating in a checkerboard. On the
505.44 x 252.72 um die that is a grid of 10 by 5 bumps, 25 for each rail, or
one bump of a rail per 5,109 um2, centred on the die, so the outer columns
stand 27.7 um from the die's west and east ends (15.4 um on the 1.0 die).
Each bump is a 20 um pad, fed along every M9 strap of its rail that lies
wholly under it. The M7 pairs stand at 10.368 um and the M8 pairs at 5.28 um.
M9 carries power only, since the top's signals stay at or below M7, so its
pairs cover the whole die: straps 1.48 um wide, 1.02 um apart, a pair every
5.0 um, ten pairs to a bump pitch, phased so that every pad covers four
straps of its rail wholly. The first 1.1 build had four M9 pairs under each
bump column and none between, in groups 0.08 um wider than a pad, so each pad
fed three of its four straps and the die's corners away from a bump of their
rail drew their current along a few straps; the project's own drop check
failed there at 2.33% (run record "merida_pxb: the own drop check on the 1.1
die").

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
     - 0.285% (VDD), 0.274% (VSS), release 1.3
   * - top
     - from the bumps to the partition pins and the top's cells
     - 2.1%
     - 0.72% (VDD) and 0.73% (VSS) by the sign-off of the release 1.3 build,
       with the partition's supply pins in pieces (IR drop description);
       1.62% and 1.66% by ``make check-top-drop``
   * - whole die
     - from the bumps to any rail
     - 2.4%
     - at most 1.02% (the two levels' worst added, release 1.3)

The grid-only drop analysis of the top floorplan (``make irgrid-top``) runs
at the virus power that the sign-off measured on the release 1.0 layouts,
536.5 mW, with 64.8 mW in the 48 macros (1.5 mW per 128x64 and 1.2 mW per
64x64 macro, the specification's figures) and the rest spread over the
partitions and the spine's taps by their cell counts. It feeds the grid at the
bumps alone and draws each partition's current at one point, so it reads
higher than the sign-off and shows where the grid is weak. Only the
sign-off's drop check holds the grid to its share.

.. list-table:: Grid-only drop at 536.5 mW (``make irgrid-top``)
   :header-rows: 1

   * - floorplan
     - VDD
     - VSS
   * - release 1.0 (480.816 x 240.3 um, three M9 pairs a column)
     - 2.54%
     - 2.48%
   * - 505.44 x 252.72 um, three M9 pairs a column
     - 3.04%
     - 2.92%
   * - 505.44 x 252.72 um, with a pair midway between columns
     - 3.00%
     - 2.87%
   * - 505.44 x 252.72 um, four M9 pairs a column (first 1.1 build)
     - 2.74%
     - 2.69%
   * - 505.44 x 252.72 um, M9 pairs every 5.0 um over the whole die, fed at
       three points a strap
     - 2.15%
     - 2.25%
   * - 505.44 x 252.72 um, M9 pairs every 5.0 um, each pad feeding its four
       straps along its length (release 1.1)
     - 2.06%
     - 2.16%

With M9 only under the bump columns, the worst places were the east
partitions' supply points and the rows at the die's east end, beyond the last
bump column. With M9 over the whole die they are the die's corners that lie
farthest from a bump of their rail.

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

The leaf buffers of both trees draw the most current of their rows. In the
partition each leaf buffer stands centred on its nearest M5 VDD strap, beside
the VSS strap of the pair, as the register files' own clock buffers do. In
the spine the leaf buffers stand at least 5 um apart. Both keep free sites on
each side through every legalization after the tree (IR drop description).

Spare cells
-----------

Each level holds spare cells for a repair in metal only, placed after
placement and before the clock tree, on a grid over the partition's core and
over the spine (integration notes, section Spare cells). They take about 1%
of each level's cell area, which counts in the placed utilization and not in
the starting one.

.. list-table:: Clock figures
   :header-rows: 1

   * - item
     - planned
     - measured
   * - skew over both levels
     - at most 120 ps
     - 66.5 ps at SS and 46.7 ps at FF, the spread of clock arrival over every register and macro
       clock pin, flat, without uncertainty or derate (release 1.3 build)
   * - partition insertion delay
     - set by the partition's tree
     - 170 to 243 ps at SS, 101 to 145 ps at FF, register file clock pins
       included (the views' clock reports of the release 1.3 build)
