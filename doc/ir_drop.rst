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
and after each (runs/pxb_source-supply-drop.rst): M5 straps at the row ends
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
and after, are listed in ``ir/pxb_source_before.rst`` and
``ir/pxb_source_after.rst``.

Top
---

The top's grid (M7 to M9 straps, fed at the 225 bump points) was set at the
floorplan, where the grid-only drop fell from 1.29% to 0.58% on VDD over three
runs at the early power estimate (runs/merida_pxb-grid-drop.rst); no maps were
made of those runs.

The sign-off's drop check at the top counts each partition with the 85.27 mW
of its own run, 537.3 mW in all, and reads 5.80% on VDD (40.6 mV) and 6.06% on
VSS (42.4 mV), against 2.1%. Its worst nodes are single points at the middle
of each partition (the red dots in the maps below; the partitions themselves
are grey, as no cell pin of the top lies there). The solver feeds each
partition's current into one node at the middle of each of its 20 M6 supply
pin straps, and its current report shows 6 to 7 mA running along each strap
into that node. The partition's cells draw their current along the whole
149 um strap, through the partition's own grid, whose drop from its pins is
the partition's 0.280%. Most of the 5.80% lies on the few um of M6 between
that node and the nearest M7 strap, and in the M7 to M9 straps that carry
the current of 20 points. The sign-off's row stands in signoff/pending with a
``tool:`` reason. The whole run on a new machine, from a clean clone, read
the same figures.

``make drop-pin-pieces`` runs the same check on the same layout with the
partition's abstract cut so that each supply strap is 14 abutting pieces of
the same metal, each meeting an M7 strap of its rail. The check then draws
the current at the middle of each piece and reads 1.12% on VDD and 1.24% on
VSS, with the worst points in the spine (runs/merida_pxb-drop-pin-pieces.rst).
The flow keeps whole straps, since a layout from the cut abstract was never
built or checked.

``make check-top-drop`` solves the same routed top, with the same instance
powers, bump feed points and sheet resistances, with the layout tool's solver,
which spreads each partition's current over the 588 crossings of its M6 pins
with the top's M7 straps (0.2 mA each). It reads 1.735% on VDD (12.1 mV) and
1.784% on VSS (12.5 mV), against 2.1%, at the same partitions. With the
partition's own 0.280%, the worst path from a bump to a partition's rail is
about 2.06%, under the die's 2.4%. The margin at the top is small.

An earlier top figure of 0.887% VDD and 1.017% VSS came from a whole run
that started before the partition's own run had written its power, so it
counted the top's 25.7 mW alone; it is withdrawn.

.. list-table::
   :header-rows: 1

   * - VDD
     - VSS
   * - .. image:: images/ir/merida_pxb_VDD.png
     - .. image:: images/ir/merida_pxb_VSS.png

The maps are of the sign-off's drop files of the whole top run named in the
README. The ten worst places of each rail are listed in
``ir/merida_pxb.rst``.
