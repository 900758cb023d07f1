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
power and drop checks (``--only power,ir``) with the partition's own power.

.. list-table::
   :header-rows: 1

   * - layout
     - leaf buffers moved
     - nearest other leaf, least and median
     - leaf buffers abutting a logic cell
     - setup SS, hold FF (flow's final report)
     - top's own power
     - worst drop VDD, VSS
   * - leaf buffers where the tree builder put them
     - 0 of 226
     - 1.65 um, 4.31 um
     - 103
     - +37.1 ps, +4.3 ps
     - 24.94 mW
     - 0.584%, 0.591%
   * - spread (the flow, release 1.1)
     - 107 of 226
     - 4.48 um, 5.08 um
     - 0
     - +57.2 ps, +6.0 ps
     - 25.87 mW
     - 0.591%, 0.582%

The worst place of both rails, in both layouts, is the tree's root buffer
``clkbuf_0_clk_trunk_2`` at the die's centre (250.83, 128.25 um), which is
not a leaf and is not moved. Spreading took the east end's hot spot out of
the ten worst places: ``clkbuf_6_7__f_clk_trunk_2`` at (474.50, 126.36 um)
read 4.13 mV on VSS (second worst) and 3.48 mV on VDD before, and the leaf
buffers at x = 452 to 456 um that stood in the lists before are gone from
them after. The worst figure moved by less than 0.01 points either way. The
ten worst places of each rail and the maps are in the IR drop description.

The setup slack differs by 20 ps between the two layouts, more than the
step's own moves would suggest (at most 5 um for a leaf), and the paths were
not compared. The flow's own setup slack moved by similar amounts between
other runs of this release.

The root buffer and the first levels of the tree (``clkbuf_6_*``) are now the
hottest cells of the spine. They were not moved, since they drive the whole
tree and a move changes its balance. The drop there is 0.59% against the
top's 2.1%.
