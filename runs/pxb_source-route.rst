pxb_source: clock tree, routing and views
=========================================

These runs took the placed partition through the clock tree, routing, a
repair stage on the routed design, the final extraction and GDS, and the
views for the top. Every run meets 740.7 ps at all three corners by the
sign-off's own timing and routes with no router violation at 82 to 84%
utilization, so the core kept its planned size. Synthesis now takes the
RTL's default queue depth, which became 7 during these runs.

Register file abstract
----------------------

The first detailed route left 879 violations, all on M4 at the edge pins of
the four 128x64 register files. In the kit's abstract the supply rails on M4
begin 0.024 um from the edge pins that share their tracks, under the
end-to-end spacing of 0.04 um, so every wire into a pin breaks the rule and
no routing can avoid it. The 64x64 register file starts its rails 0.096 um in
and routed clean. The flow now makes a run-time copy of the 128x64 abstract
with the rails trimmed to 0.096 um at both ends, and the sign-off
configuration names that copy for the macro. The register files have no
layout, so nothing else depends on the rails' length. The register files are
also placed on the M4 track grid, where before some pins lay between tracks.

Clock tree
----------

The register files' clock pins load 25 fF each, as much as 40 flops. Left on
the clock net they got a branch of their own, and hung on a leaf of the
register tree they slowed its flops by 140 ps. Each register file now gets its
own buffer, driven from the same net as the nearest ungated leaf buffer, and
is clocked within 20 ps of the registers around it. Low-Vt buffers cut the
insertion delay by 25 ps, which matters because every port path pays the
derated spread of the whole tree.

Scan chains and hold
--------------------

With the chains stitched by location, neighbouring flops sat on different
leaves of the tree, and hold repair put 11,150 buffers into the partition,
9,000 of them on shift paths. The chains are now stitched again after the
tree is built: each band of the core keeps its ports but is walked leaf group
by leaf group, so that most neighbours share their last clock buffer. That
halved the hold buffers at the higher queue depth.

.. code-block:: text

   scan restitch: 13685 flops in 16 chains through 2055 leaf groups, 27 idle buffers removed

Supply drop
-----------

The sign-off measured a static drop of 1.11% on VDD and 1.08% on VSS, against
the partition's 0.3%, at the centre of the tag register files, where their
current enters M4 rails that met the M5 straps only every 4.32 um. The median
cell dropped 0.18 mV. The worst cells, at 5.5 mV, were the register files' own
clock buffers, placed at the ends of rows beside the macros.

.. code-block:: text

   fail drop/VDD: 1.1117 % (at most 0.3), 7.78 mV at g_tag[0].u_ram.u_macro (47.164, 33.648)

A macro grid now puts M5 straps every 0.54 um over the register files, joined
to their rails and to the M6 straps, and the clock buffers stand 5 um out from
the pins. On the floorplan alone, with the register files' own power, the
worst drop fell from 7.8 mV to 1.5 mV; at a pitch of 1.08 um it was 2.6 mV
and at 0.72 um 2.0 mV.

Results
-------

Figures are the sign-off's, with the timing and layout groups only. Slack is
the worst over the func, shift and bist modes.

.. list-table::
   :header-rows: 1

   * - run
     - setup slack, SS (ps)
     - hold slack, FF (ps)
     - hold buffers
     - utilization
     - drop, VDD
   * - depth 6, chains by location
     - 56.0
     - 9.2
     - 11,150
     - 82.7%
     - not run
   * - depth 7, chains along the tree
     - 54.7
     - 10.7
     - 5,520
     - 84.1%
     - 1.11%
   * - depth 7, macro grid
     - 67.7
     - 9.0
     - 4,232
     - 83.4%
     - 0.50%

For the last run the sign-off read a mean clock arrival of 230 ps at the
slow corner, 168 ps at the typical one and 134 ps at the fast one, a skew of
29 ps, a port skew of 14 ps, a largest clock slew of 46 ps at the typical
corner and 84.7 mW on the virus workload. Wire length was 321 mm, all on M1
to M6, with no router violation.

Not checked here: the decks (DRC and LVS on the GDS), equivalence and the
register checks against the RTL, and the gate-level simulation. The first
run's drop was not measured, because the bench did not build at the time. The
timing of paths through the register files rests on their typical view with
a doubled derate.
