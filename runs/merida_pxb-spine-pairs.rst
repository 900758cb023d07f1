merida_pxb: M7 pairs over the spine's hot columns
=================================================

With each partition's current drawn at its supply-pin pieces, the worst static
drop of the top moved from the partitions to the spine: the clock tree's root
and leaf buffers and the crossbar's registers around the die's centre
(x = 240 to 272 um). There the M1 and M2 rails run up to 5 um to the nearest
via stack under an M7 strap, and the cells draw the most current per um of
the spine.

The flow adds one M7 pair midway between two regular pairs in every spine
column whose placed cells take more than 1.5 times the spine's mean cell area
(``flow/merida_pxb/spine_straps.tcl``, after placement). The pairs stop at the
partitions' edges, so the partitions' supply-pin pieces still see the regular
pitch alone. In the final layout 11 of 45 columns qualify: ten across the
crossbar (x = 187.1 to 281.7 um, 2.1 to 3.3 times the mean) and one at the
west end's link registers (x = 8.4 um, 2.7 times).

Both runs below are the same flow on the same partition views, one with
``spine_strap_ratio`` set out of reach. The drop is the sign-off's drop check
alone on each layout (``signoff run --only ir``), and the slack is the flow's
final report.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst place
     - setup SS
     - hold FF
   * - without the pairs
     - 1.153% (8.07 mV)
     - 1.188% (8.32 mV)
     - ``clkbuf_0_clk_trunk_2`` (240.68, 115.83), the tree's root
     - +41.5 ps
     - +6.0 ps
   * - with the pairs
     - 0.956% (6.69 mV)
     - 0.899% (6.29 mV)
     - ``clkbuf_leaf_76_clk_trunk_2`` (430.87, 93.15), east end
     - +36.7 ps
     - +6.0 ps

With the pairs the centre's worst places read 5.7 to 6.1 mV, against 7.2 to
8.1 mV without, and the worst place of each rail moves to a leaf buffer at an
end of the spine. The pairs take 4.8 ps of setup, in paths across the
crossbar, whose via stacks now stand every 5.3 um. The ten worst places of
each rail before and after are in the hot-spot tables of the IR drop
description.

Not done: the clock buffers were not spread apart, and the leaf buffers at
the spine's ends, now the worst places, got no pairs, since their columns'
cell area is below the threshold.
