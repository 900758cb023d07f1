Merida-PXB static drop
======================

The static drop is judged by the sign-off at the virus workload's power, per
rail, from the partition's M6 pins at ``pxb_source`` and from the bumps at
``merida_pxb``. The limits are the specification's shares of 3% at 1.25 times
virus power: 0.3% for the partition and 2.1% for the top. The register files'
power is the specification's estimate, so every figure here is an estimate.
The maps come from ``make check-ir`` (``checks/ir_map.py``) on the sign-off's
drop files: blue is no drop, red the worst, and grey where no cell pin lies.

Partition
---------

The partition's grid was reinforced in three steps, with timing met before
and after each (run record "pxb_source: static drop at the row ends and the
top rows"): M5 straps at the row ends
beside the register files, the register files' clock buffers centred on VDD
straps, and one more M6 pair over the top rows.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - setup SS, hold FF
   * - before (macro grid only)
     - 0.504% (3.53 mV)
     - 0.397% (2.78 mV)
     - +67.7 ps, +9.0 ps
   * - after
     - 0.280% (1.96 mV)
     - 0.274% (1.92 mV)
     - +62.1 ps, +11.7 ps
   * - after, release 1.0 build (signals off M1)
     - 0.280% (1.96 mV)
     - 0.274% (1.92 mV)
     - +58.7 ps, +9.4 ps
   * - release 1.1 outline, leaf clock buffers where the tree builder put
       them
     - 0.293% (2.05 mV)
     - 0.315% (2.21 mV)
     - +11.3 ps, +6.7 ps (flow)
   * - release 1.1, leaf clock buffers centred on VDD straps and padded
     - 0.280% (1.96 mV)
     - 0.274% (1.92 mV)
     - +30.1 ps, +5.9 ps (flow)
   * - release 1.3, register file clock buffers crowded by repair cells
     - 0.299% (2.09 mV)
     - 0.307% (2.15 mV)
     - +78.3 ps, +12.0 ps
   * - release 1.3, register file clock buffers padded as the leaf buffers
     - 0.285% (1.99 mV)
     - 0.274% (1.92 mV)
     - +73.5 ps, +9.8 ps

.. list-table::
   :header-rows: 1

   * - rail
     - before
     - after
   * - VDD
     - .. image:: images/ir/pxb_source_VDD_before.png
     - .. image:: images/ir/pxb_source_VDD_after.png
   * - VSS
     - .. image:: images/ir/pxb_source_VSS_before.png
     - .. image:: images/ir/pxb_source_VSS_after.png

Before, the worst places were the clock tree's buffers at row ends beside
the vertex register files (``clkbuf_1_1_0_clk`` at 47.0, 64.5 um, 3.53 mV,
and ``clkbuf_leaf_90_clk`` at 46.9, 49.4 um, 2.84 mV). After, the worst are
the tag register files' own pins (``g_tag[2]``, ``g_tag[0]`` and ``g_tag[3]``
at y = 33.65 um, 1.96 mV), where the macro grid feeds them, and cells at the
core's west edge (1.77 to 1.89 mV). The ten worst places of each rail, before
and after, are listed in the hot-spot tables of ``pxb_source`` before and
after, beside this description.

On the release 1.1 core a large leaf clock buffer (``clkbuf_leaf_74_clk``,
a BUFx16f) with a hold buffer beside it read 2.21 mV on VSS, over the share.
The clock tree stage now centres every leaf buffer on its nearest VDD strap,
beside the VSS strap of the pair, and keeps four free sites on each side of
it through the later legalizations (run record "pxb_source: leaf clock
buffers on the straps"). The worst places are then the tag register files'
pins again.

On the release 1.3 core the register file clock buffer ``clkbuf_macro_2``, on
its VDD strap but abutted by a flop and a repair buffer, read 2.15 mV on VSS.
The register file clock buffers now keep the leaf buffers' free sites too
(run record "Release 1.3: revision B laid out with the three repairs"). The
worst places are then the clock root buffer on VDD (1.99 mV) and the tag
register files' pins on VSS (1.92 mV).

Top
---

The top's grid has M1 and M2 rails in its own rows, M7 pairs at a pitch of
10.368 um over the whole die (10.512 um in release 1.0), M8 pairs at 5.28 um
and M9 pairs every 5.0 um over the whole die. Each pad covers four M9 straps
of its rail wholly and feeds them along its whole length, a feed point every
1.6 um. Release 1.0 had three M9 pairs under each bump column and nothing
between the columns, and the first 1.1 build four, of which each pad fed
three (floorplan description). Each partition joins the grid where an M7
strap crosses one of the partition's M6 supply straps of the same rail.

The partition's abstract
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's drop check draws a hardened block's current at the middle of
each of its supply pin shapes. Each partition gave each rail as 20 M6 straps
across its whole width in release 1.0. Drawn as one pin shape, a 148 um strap took its
current at its middle, where no current passes between the levels, and 6 to
7 mA ran along each strap from the M7 crossings into that node. That model
read 5.80% on VDD and 6.06% on VSS on the layout of the 244.62 um tall die.

The abstract is the project's hand-off view, so it is drawn for the way the
top connects. The abstract stage cuts each strap into one pin piece for each
crossing with an M7 strap of its rail, midway between crossings, from the
routed partition (``flow/common/supply_pieces.tcl``). Every M6 to M7 via array
lies whole inside one piece, which ``make check-top-floorplan`` confirms for
the six placements. The metal and the GDS are unchanged. The check then draws
each partition's current at 330 points a rail (22 straps of 15 pieces on the
1.1 outline, 280 on the 1.0 outline), where the top delivers it.

.. list-table:: Worst static drop at the top at virus power, percent of 0.7 V
   :header-rows: 1

   * - model of the partitions' current
     - VDD
     - VSS
     - worst place
     - run
   * - at the middle of each whole strap (sign-off)
     - 5.80
     - 6.06
     - middle of a partition
     - whole sign-off of the 244.62 um tall die, commit "README and docs: one
       make signoff from a clean clone; the top's drop as the sign-off and
       the own check read it"
   * - at the middle of each designed piece (sign-off), release 1.0
     - 0.98
     - 1.04
     - the leaf clock buffer ``clkbuf_leaf_55_clk_trunk_2`` at the spine's
       east end (429.68, 146.61 um), on both rails
     - whole sign-off of the release build (README, Release 1.0)
   * - spread by the layout tool's solver over every crossing (``make
       check-top-drop``), release 1.0
     - 1.85
     - 1.83
     - the partitions' pins (``u_source5`` on VDD, ``u_source0`` on VSS)
     - own check on the same layout
   * - at the middle of each designed piece (sign-off), first 1.1 build
     - 0.80
     - 0.93
     - the tree's buffers ``clkbuf_6_11__f_clk_trunk_2`` (274.27, 120.69 um)
       on VDD and ``clkbuf_6_6__f_clk_trunk_2`` (6.21, 123.12 um) on VSS
     - whole sign-off of the first 1.1 build (commit "Partition: leaf clock
       buffers centred on their nearest VDD strap ...")
   * - the layout tool's solver (``make check-top-drop``), first 1.1 build
     - 2.33
     - 2.24
     - the east end of a south M6 strap of ``u_source5`` (496.5, 8.3 um) on
       VDD, the west end of one of ``u_source3`` on VSS
     - own check on the same layout; fails, limit 2.1%
   * - at the middle of each designed piece (sign-off), release 1.1
     - 0.63
     - 0.67
     - the tree's buffers ``clkbuf_0_clk_trunk_2`` (250.83, 128.25 um) on
       VDD and ``clkbuf_6_6__f_clk_trunk_2`` (6.21, 123.12 um) on VSS
     - whole sign-off of the release 1.1 build (README, Release 1.1)
   * - the layout tool's solver (``make check-top-drop``), release 1.1
     - 1.62
     - 1.67
     - the pins of ``u_source5`` (VDD) and ``u_source3`` (VSS)
     - own check on the same layout

On release 1.0 the own check read about 0.8 to 0.9 points more than the
sign-off's check, and on the first 1.1 build about 1.3 to 1.5 points more,
over the 2.1% limit. The solver's network of that layout, written as a SPICE
deck and solved again, holds each partition's current as 10,758 equal sinks
on the nodes of its M6 pin pieces, so it does draw the current along the
pins; its voltage file prints each block at its centre with the voltage of
its worst node. That node was the end of a partition's M6 strap at a corner
of the die that lies far from a bump of its rail, and 14.9 of its 16.3 mV lay
on M9, which then stood only under the bump columns, with one strap of each
rail under every pad left unfed. With M9 over the whole die and every pad
feeding four straps along its length, the own check reads 1.62% and 1.67%
on the release 1.1 layout, and the sign-off's check 0.63% and 0.67% (run
record "merida_pxb: the own drop check on the 1.1 die").

The two solvers read the same layout, powers, feed points and sheet
resistances. On the release build before 1.0, which the comparison below was
made on, they agreed within 1 mV on average at the top's own cells (the own
check 1.34 times the sign-off's), and the gap lay at the partitions: the own
check read 12.9 mV at ``u_source5``'s supply pins, where the sign-off's check
read 3.9 mV. The cell-by-cell comparison was not repeated on the 1.1 layouts.
The sign-off's check draws each partition's current at the middle of each of
its 660 pieces (330 a rail), on M6, and the layout tool's solver spreads it
evenly over every node of the pins, out to the ends of the straps beyond the
last crossing, where the current must still pass along the M6 strap.
Neither model was taken apart further, so which of the two lies nearer the
silicon is not known. Both read under the top's 2.1%, and the sign-off's
figure is the one signed off.

The maps of the release 1.1 top, from its whole sign-off's drop files, show
the spine only (the partitions are grey, as no cell pin of the top lies
there). The worst places are buffers of the clock tree's upper levels near
the crossbar (VDD) and at the west end (VSS); the ten worst of each rail are in
the hot-spot table of the release 1.1 top beside this description.

.. list-table:: Release 1.1 top, sign-off drop at virus power
   :header-rows: 1

   * - VDD, worst 4.38 mV (0.626%)
     - VSS, worst 4.72 mV (0.674%)
   * - .. image:: images/ir/merida_pxb_VDD_release.png
     - .. image:: images/ir/merida_pxb_VSS_release.png

Spine hot spots
~~~~~~~~~~~~~~~

With the partitions' current drawn where it passes, the worst drop lies in the
spine, at the crossbar's registers and the clock buffers around the die's
centre. The flow clears these places with local straps. After placement, a
scripted step of the grid (``flow/merida_pxb/spine_straps.tcl``) sums the cell
area in each spine column between two M7 pairs and adds one more pair midway
in every column whose cells take more than 1.5 times the spine's mean. The
pair runs over the spine only, between the partitions' edges, and is joined to
the rails of its net at every other row and to M8 above, so that a rail there
runs half as far to a via stack. In the release 1.0 layout 11 of 45 columns
got a pair: ten across the crossbar (x = 187 to 282 um, 2.1 to 3.3 times the
mean) and one at the link registers of the west end (x = 8.4 um). In release
1.1, 11 of 48 columns get one: ten across the crossbar (x = 205 to 299 um,
2.2 to 3.8 times the mean) and the west end's (x = 8.3 um).

.. list-table:: Spine pairs, same partition views, same powers
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - setup SS
     - hold FF
     - run
   * - without the pairs
     - 1.153%
     - 1.188%
     - +41.5 ps
     - +6.0 ps
     - the flow with ``spine_strap_ratio`` set out of reach, the sign-off's
       drop check alone
   * - with the pairs (the flow)
     - 0.956%
     - 0.899%
     - +36.7 ps (sign-off +40.6 ps)
     - +6.0 ps (sign-off +5.6 ps)
     - the previous release build's power and drop checks

The slack is the flow's final report of each layout, and the sign-off's
reading of the layout with the pairs stands beside it. Both runs, and the
maps below, are of the previous partition layout, whose router still drew
on M1. The release build (README, Release 1.0), with the partition routed
from M2 and its new views, keeps the same 11 pairs and reads 0.977% VDD and
1.035% VSS, worst at ``clkbuf_leaf_55_clk_trunk_2``, with +29.0 ps setup
and +4.2 ps hold in the flow (sign-off +30.9 ps and +2.6 ps). The clock buffers were not spread apart,
since the pairs alone cleared the hot spots, and the tree is left as the
builder placed it.

.. list-table::
   :header-rows: 1

   * - rail
     - without the pairs
     - with the pairs
   * - VDD
     - .. image:: images/ir/merida_pxb_VDD_before.png
     - .. image:: images/ir/merida_pxb_VDD_after.png
   * - VSS
     - .. image:: images/ir/merida_pxb_VSS_before.png
     - .. image:: images/ir/merida_pxb_VSS_after.png

The ten worst places of each rail are listed in the hot-spot tables of
``merida_pxb`` without and with the spine pairs, beside this description. The
partitions are grey in the maps, as no
cell pin of the top lies there.

Spread clock buffers
~~~~~~~~~~~~~~~~~~~~

Release 1.1 spreads the spine's leaf clock buffers in the top's clock tree
stage: a leaf stands at least 5 um from the next, with nine free sites on
each side, kept through every later legalization (run record "merida_pxb:
spread leaf clock buffers"). Both layouts below share the placed top and the
release 1.1 partition, on the first 1.1 build's grid (M9 under the bump
columns only).

.. list-table:: Leaf clock buffers, sign-off levels, power and drop checks
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst place
     - setup SS, hold FF (flow)
   * - leaf buffers where the tree builder put them
     - 0.870%
     - 0.917%
     - leaf buffers at the spine's east end (``clkbuf_leaf_133_clk_trunk_2``
       on VDD, ``clkbuf_leaf_130_clk_trunk_2`` on VSS)
     - +37.1 ps, +4.3 ps
   * - spread (first 1.1 build)
     - 0.804%
     - 0.932%
     - buffers of the tree's upper levels (``clkbuf_6_11__f_clk_trunk_2``
       near the centre on VDD, ``clkbuf_6_6__f_clk_trunk_2`` at the west end
       on VSS)
     - +57.2 ps, +6.0 ps

.. list-table::
   :header-rows: 1

   * - rail
     - leaf buffers as built
     - spread
   * - VDD
     - .. image:: images/ir/merida_pxb_VDD_clock_before.png
     - .. image:: images/ir/merida_pxb_VDD_clock_after.png
   * - VSS
     - .. image:: images/ir/merida_pxb_VSS_clock_before.png
     - .. image:: images/ir/merida_pxb_VSS_clock_after.png

The ten worst places of each rail are in the hot-spot tables of
``merida_pxb`` with the leaf buffers as built and spread, beside this
description. Spreading cleared the east end's leaf buffers, which set the
worst place of both rails before, and took VDD's worst from 0.870% to 0.804%.
The worst places are now buffers of the tree's upper levels, which are not
leaves and were not moved, and VSS's worst rose by 0.02 points, at the west
end. On the first 1.1 build the top's drop was 0.1 to 0.2 points below
release 1.0's at about the same power: the fourth M9 pair under each bump
column, the spread leaves and the 5% longer spine all took part, and their
shares were not separated. Release 1.1's M9 over the whole die then took the
sign-off's figure to 0.626% VDD and 0.674% VSS, with the same upper-level
buffers worst.

The top's grid was first set at the floorplan by a grid-only analysis at the
early power estimate (run record "merida_pxb: drop of the top grid before
placement"), which is 3.6 times below
the measured virus power, so it shaped the grid but does not hold it.
