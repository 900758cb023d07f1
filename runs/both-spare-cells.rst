Both levels: spare cells
========================

Each level now carries spare cells for a later repair in metal only. A stage
of its own (``spare-source``, ``spare-top``) runs after placement and before
the clock tree. It sets one group at the middle of each tile of a grid over
the partition's core and over the top's spine, puts each cell of the group on
the free site nearest that point, ties every input through the group's own
TIEHI or TIELO cell, leaves the outputs open, and marks cells and tie nets
dont_touch so that the later repairs, the tree builder and the hold repair
leave them alone. Every name starts with ``spare_``.

.. list-table:: Spare cells of the release 1.1 layouts
   :header-rows: 1

   * - level
     - group
     - groups
     - cells
     - area
     - share of placed cells
     - farthest point from a group
   * - pxb_source
     - 2 NAND2x1, 2 NOR2x1, 2 INVx2, 2 BUFx2, AO21x1, 2 AO22x1, 3 DFFHQNx1, TIEHI, TIELO
     - 40 (8 x 5)
     - 640
     - 76.98 um2
     - 0.98%
     - 16.6 um
   * - merida_pxb
     - NAND2x1, NOR2x1, INVx2, BUFx2, AO21x1, AO22x1, DFFHQNx1, TIEHI, TIELO
     - 40 (20 x 2)
     - 360
     - 36.16 um2
     - 1.09%
     - 19.5 um

The grid alone would keep every point of the partition within 13.4 um of a
group. Groups whose point falls on a register file or its keep-out stand up
to 6.3 um out, which gives the 16.6 um. The kit has no multiplexer outside
the cells that the flow leaves out, so an AO22 with an inverter on its
select stands in for one.

The scan restitch after the tree removes buffers and inverters whose output
drives nothing, which took the spare buffers and inverters in the first run.
It now leaves every dont_touch cell.

The spare flops' clock pins sit on their group's tie-low net, so the tree
builder never sees them. The partition's 13,981 clock sinks and the top's
sinks are the same with the spares as without them, and the timing checks
take the spare flops as unclocked. A repair that uses a spare flop must move
its clock pin from the tie to a nearby leaf clock net, which adds a load that
the tree was not balanced for, so that leaf's delay and the slack through the
flop must be checked after such a repair.

Timing
------

The spares cost the partition 5.2 ps of setup and 1.0 ps of hold in the
final report of the layout flow (+16.5 to +11.3 ps at SS, +7.7 to +6.7 ps at
FF). After the partition's clock tree stage hold at FF read -41.1 ps with the
spares. The routed repair clears it, as it does the register files' hold at
that stage in every run.

Sign-off
--------

On the partition with the spares, ``signoff run --only`` with structure,
equiv, rtl, crossings, placement, grid, lvs, routing, electrical and slack
passed every item. The structure check lists the spares' inputs nowhere:
their tie nets have drivers, and an open output is no fault there.
