pxb_source: signals off M1
==========================

The top's whole sign-off of the first 2:1 layout found one DRC marker,
V0.M1.AUX.3 (a V0 must be exactly as wide as the M1 over it, across the M1's
length), inside ``u_source2`` at the partition's own (59.868, 34.416) um.
There a short M1 wire that the partition's detailed router drew to reach a
pin (net ``_11612_``, centred at x = 59.877 um) lay beside a cell's own M1
over its V0, and the merged M1 was wider than the V0. The partition's own
sign-off runs had passed DRC on window samples (36 of 135 windows) that did
not hold that place, so such wires could stand anywhere in the partition.
The detailed router had M1 as its lowest layer; its route stage drew 946 um of
M1 in that layout.

Change
------

The partition's router now takes M2 as its lowest layer, as the top's
already did, so signals reach the cells' M1 pins through V1 alone and every
M1 shape is a cell's own. The GDS writers of both levels leave out the
header's time stamps, so that a layout rebuilt from the same database streams
to the same bytes, and a partition's sign-off report stays valid for the top.

Both columns below come from a clean clone with an empty build folder and
the layout stages at eight threads in the partition: the previous release
build, and the release build of this change (README, Release 1.0). The
flow's figures are its final report, with the margins that the flow holds
for sign-off; the sign-off's figures come from each build's whole sign-off
of the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - lowest layer M1
     - lowest layer M2
   * - M1 wire drawn by the router
     - 946 um
     - 0 um
   * - wire length, M1 to M6 (sign-off)
     - 311,353 um
     - 312,095 um
   * - detailed route, first pass (wall time)
     - 16.7 s
     - 13.2 s
   * - router violations after the last route
     - 0
     - 0
   * - flow, func at SS: setup / hold
     - +15.1 / +29.0 ps
     - +13.6 / +25.6 ps
   * - flow, func at FF: hold
     - +6.4 ps
     - +5.9 ps
   * - sign-off: setup at SS / hold at FF
     - +62.1 / +11.7 ps
     - +58.7 / +9.4 ps
   * - cell area (sign-off)
     - 8,381.4 um2
     - 8,401.7 um2
   * - cells in the final layout, fillers, decaps and taps aside
     - 46,369
     - 46,604
   * - power on the virus workload (sign-off)
     - 85.27 mW
     - 85.31 mW
   * - static drop, VDD / VSS (sign-off)
     - 0.280% / 0.274%
     - 0.280% / 0.274%
   * - partition's DRC sample, 36 of 135 windows
     - pass
     - pass

The partition's whole sign-off of the new layout passed (SIGNOFF PASS,
28 passed), and so did its release run (29 passed); the excerpts are
pxb_source-signoff.txt and pxb_source-release.txt.

Not reached here: the window sample still leaves 99 of the partition's 135
windows unchecked in its own runs. Routed M1 was the one cause of the marker
found, and no routed M1 is left, but other causes in undrawn windows are not
excluded.
