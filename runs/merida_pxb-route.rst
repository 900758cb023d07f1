merida_pxb: routing and the final top
=====================================

The top was taken from the clock tree through global route, detailed route, a
repair on the routed database and the final views, on the partition's routed
views and GDS. The router's checker reads zero markers, and every sign-off
check of timing and layout passes but the slack at the geometry ports.

Two faults stopped the first detailed routes. The link pins stood in the
upper half of the west edge only, about 0.06 um apart, and the horizontal
layers there overflowed in global routing (161 of 434 crowded edges). They now
take the whole spine height, with the test and static pins beside the clock
pin, and that edge no longer shows in the congestion report. All pins on M4
and M6 also stood off their tracks, by 12 and 16 nm, which left 850
``RightWayOnGridOnly`` markers that no iteration could clear. They now stand on
the tracks. The fillers needed the LVT variants as well, since the rows
carry both implants.

.. code-block:: text

   Violations left: 426 RightWayOnGridOnly on M4, 424 RightWayOnGridOnly on M6.
     14 at ( 0.00 93.64 ) - ( 0.40 94.99 ): more nets than tracks
   Total          6667790        821642           12.32%             3 /  2 / 120
   [INFO GRT-9011] Tightest area (218.9, 125.4) (221.2, 127.7) um: 89% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

Global routing still counts 120 tracks of overflow after repair, all at the
crossbar, against the reduced capacities that the layer adjustments give. No
area is above what detailed routing can fill, and the detailed route clears
the design in nine iterations (1,628, 536, 172 and so on down to 0 markers).

The credit registers of the five outputs were drawn to the arbiter at the
centre, 190 um from their pins, and missed by 105 ps. They are now held beside
their pins with the other edge registers. ``die_id`` is a strap and gets two
cycles to the six partitions. In the functional and BIST modes, paths into
the scan data pins are false, because the flops' setup check on SI and the
partitions' views hold whatever the enable.

The remaining misses are all at the geometry ports, where the input window at
a partition pin is narrower than the port budget leaves. With X the reference
register's clock arrival less that of the partition's clk pin (late against
early), d the delay from the port to the pin, and S and H the setup and hold
of the routed partition view at its geometry pins, each pin needs

- at the slow corner, X + d <= 740.7 - 25 - S - 330, with S from 104 to 117 ps,
  so X + d <= 268 to 281 ps,
- at the fast corner, X + d >= H + 8, with H from 89 to 100 ps, so
  X + d >= 97 to 108 ps.

The tree gives X = 274 ps at the slow corner and 85 ps at the fast one, and d
is at least the port buffer (10 to 25 ps). So the slow corner misses by about
d and the fast one by about 20 - d. A shift of the partitions' clock trades the
two at the ratio of the corners' cell delays (about 2), which cannot close
both. The 5% derates on the 550 ps of latency cost 41 ps of the slow window and
23 ps of the fast one. The partition's geometry input paths set the window,
and the top cannot widen it.

.. list-table:: Final top, sign-off reading (slack in ps)
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - failing setup ends
     - router markers
   * - views from the partition's clock tree stage
     - -86.9
     - -2.5
     - 349
     - 0
   * - partition's routed views
     - -35.5
     - -17.4
     - 604
     - 0
   * - chains serpentine, credit registers at their pins
     - -53.8
     - -4.7
     - 444
     - 0

In the last run the slow setup misses are the geometry inputs of all six
partitions, and the fast hold misses are 53 geometry inputs. The typical
corner passes. Clock skew over the top's registers is 29 ps, skew over both
levels is 35 ps at the slow corner and 36 ps at the fast one, clock-pin slew is
41 ps, port skew 16 ps, and the static drop is 0.86% at 24.1 mW.

Not checked here: the design rule and LVS decks, equivalence of the routed
netlist, gate simulation and the scan chains in shift. The flow's own timing
reads about 30 ps worse than sign-off at the slow corner.
