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
runs (runs/merida_pxb-grid-drop.rst); no maps were made of those runs. On the
final layout the top drops 0.887% on VDD (6.21 mV) and 1.017% on VSS
(7.12 mV), against 2.1%. With the partition's 0.280% the worst path from a
bump to a partition's rail stays within 1.3%, under the die's 2.4%.

.. list-table::
   :header-rows: 1

   * - VDD
     - VSS
   * - .. image:: images/ir/merida_pxb_VDD.png
     - .. image:: images/ir/merida_pxb_VSS.png

Both hot spots lie at the middle of the spine, where the crossbar's output
registers and the clock trunk's last buffers stand (``u_crossbar.out_flit``
registers at 243.9, 122.3 um on VDD, ``clkbuf_0_clk_trunk_2`` at 243.4,
122.6 um on VSS). The drop rose from 0.83% to 1.02% between the top's two
whole runs, in which the V6 arrays of the grid's stacks were spread to the
kit's cut pitch (seven cuts where there were eight) and the partition gained
its M6 pair over the top rows. The two were not measured apart. The ten worst places of each rail are listed in
``ir/merida_pxb.rst``.
