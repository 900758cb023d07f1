merida_pxb: drop of the top grid before placement
=================================================

The top's share of the static drop is 2.1% (the specification's limit). Before
any cell of the top was placed, the floorplan's own grid was solved for the
power virus, with the bumps as the only sources, to set the M7 to M9 straps.

The virus power was taken as 1.3 W/mm2 over the die, drawn at 0.63 V. The
macro power of the specification (1.5 mW for each 128x64 register file and
1.2 mW for each 64x64) is part of it and sits in the partitions. The rest was
split by the planned cell counts, 48,000 for each partition and 30,000 for the
top. Each partition was a current sink over its M6 supply pins, and the top's
share was spread over the taps in the spine. Every bump feeds each M9 strap of
its own rail that lies under its 20 um pad, at three points along the strap.
Sheet resistances follow the platform's per-length values, with 0.4 ohm per
square on M8 and M9 as at sign-off.

The first grid (M7 pairs every 10.8 um, M8 pairs every 10.4 um, three M9 pairs
under each bump column) read 1.29% on VDD. Each strap level was then changed
alone. Denser M8 gave the most, and it costs no signal track, since M8 carries
power only. Denser M7 helped less and takes tracks from the top's only layer
over the partitions. M8 pairs every 5.28 um were kept.

The partition's placed outline (149.47 x 84.24 um) then gave a die of
480.82 x 244.62 um. Its first solution read 3.38% on VSS, at the taps of the
spine's top row. The rows that touch a partition had rails with no via up to
M7, because the partition's obstructions block the stacked vias at its edge.
Those rows are now cut. The bump count per side was also changed to fit every
pad inside the die, which gives 10 x 5 bumps at both sizes.

.. code-block:: text

   virus power: 152.9 mW over 0.1176 mm2, 24.1 mW a partition, 8.3 mW in the spine, 243 mA at 0.63 V
   Net              : VDD
   Worstcase IR drop: 3.66e-03 V
   Percentage drop  : 0.58 %
   Net              : VSS
   Worstcase IR drop: 4.03e-03 V
   Percentage drop  : 0.64 %

.. list-table:: Worst drop of the grid alone, percent of 0.63 V
   :header-rows: 1

   * - die (um)
     - grid
     - VDD
     - VSS
   * - 509.3 x 254.1
     - first grid
     - 1.29
     - 1.19
   * - 509.3 x 254.1
     - M7 pairs every 5.4 um
     - 1.05
     - 1.02
   * - 509.3 x 254.1
     - one more M9 pair between bump columns
     - 1.21
     - 1.18
   * - 509.3 x 254.1
     - M8 pairs every 5.28 um (kept)
     - 0.93
     - 0.96
   * - 509.3 x 254.1
     - M8 every 5.28 um, M9 two pairs a pad
     - 1.09
     - 1.06
   * - 509.3 x 254.1
     - M8 every 5.28 um, M7 every 5.4 um
     - 0.76
     - 0.74
   * - 480.8 x 244.6
     - kept grid, rows touching the partitions
     - 0.58
     - 3.38
   * - 480.8 x 244.6
     - kept grid, those rows cut
     - 0.58
     - 0.64

The kept grid leaves 1.4 points of the 2.1% for the placed top's own hot spots
and for what the estimate misses. The partitions' own drop is judged at their
level.

Not checked: the partition views are provisional (an abstract written from the
partition's placed database, without timing), the drop was solved with the
router's own solver and not at sign-off, and the via arrays of the new grid
have not been through the design rule check.
