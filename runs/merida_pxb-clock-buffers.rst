merida_pxb: spread leaf clock buffers
=====================================

In release 1.0 the top's worst drop lay at a leaf clock buffer at the spine's
east end, and the tree builder's leaf buffers stood wherever it put them,
often abutting each other and the registers that they drive. The top's clock
tree stage now spreads them (``flow/merida_pxb/spread_clock.tcl``). The leaf
buffers are found by query: every clock net whose driver is one of the tree's
buffer cells and whose loads include a register or a partition's clock pin. A
leaf closer than 5 um to one already kept moves to the nearest point of the
spine that keeps that distance, and every leaf keeps nine free sites on each
side. The padding is set again before the legalization of each later stage
(``flow/merida_pxb/clock_leaves.tcl``), since it is not saved with the
database. Its first version set it in the clock tree stage only, and the
global route's repair then filled the sites again next to 25 leaf buffers.

Both layouts below were built from the same placed top and the same
partition (the release 1.1 partition), with the step switched off by setting
the spacing and the padding to 0 in the first. The drop is the sign-off's
power, drop and levels checks (``--only levels,power,ir``), with each
partition at the power of its own whole sign-off. A first reading with
``--only power,ir`` left the partitions' current out (the power check takes a
hardened block's power from its report only with the levels check) and read
0.58% to 0.59% on both layouts. It is not used.

.. list-table::
   :header-rows: 1

   * - layout
     - leaf buffers moved
     - nearest other leaf, least and median
     - leaf buffers abutting a logic cell
     - setup SS, hold FF (flow's final report)
     - power
     - worst drop VDD, VSS
   * - leaf buffers where the tree builder put them
     - 0 of 226
     - 1.65 um, 4.31 um
     - 103
     - +37.1 ps, +4.3 ps
     - 539.09 mW
     - 0.870%, 0.917%
   * - spread (the flow, release 1.1)
     - 107 of 226
     - 4.48 um, 5.08 um
     - 0
     - +57.2 ps, +6.0 ps
     - 540.02 mW
     - 0.804%, 0.932%

Before, the worst place of both rails was a leaf buffer at the spine's east
end: ``clkbuf_leaf_133_clk_trunk_2`` (455.52, 99.63 um) at 6.09 mV on VDD and
``clkbuf_leaf_130_clk_trunk_2`` (452.87, 153.36 um) at 6.42 mV on VSS. After,
those leaves read 5.61 mV and less, and the worst places are buffers of the
tree's upper levels, which are not leaves and are not moved:
``clkbuf_6_11__f_clk_trunk_2`` (274.27, 120.69 um) at 5.63 mV on VDD and
``clkbuf_6_6__f_clk_trunk_2`` at the west end (6.21, 123.12 um) at 6.52 mV
on VSS. VDD fell by 0.07 points and VSS rose by 0.02 points. The ten worst
places of each rail and the maps are in the IR drop description.

The setup slack differs by 20 ps between the two layouts, more than the
step's own moves would suggest (at most 5 um for a leaf), and the paths were
not compared. The flow's own setup slack moved by similar amounts between
other runs of this release.

The upper levels of the tree are now the hottest cells of the spine. They
were not moved, since they drive the whole tree and a move changes its
balance. The drop there is 0.80% and 0.93% against the top's 2.1%.
