pxb_source: static drop at the row ends and the top rows
========================================================

The partition's static drop, 0.50% on VDD after the macro grid (record
pxb_source-route), was the last miss of its whole sign-off. Each run below
changed the supply grid or the placement of the clock buffers that drew the
worst drop, and was judged by a whole sign-off run or by its power and drop
checks alone. The figures rest on the register files' power from the
specification, so they are estimates.

Row ends
--------

The rows stop a halo short of each register file, and a row end could lie up
to 4 um from the nearest M5 strap pair. The tree's buffers there dropped
3.5 mV, the worst at ``clkbuf_1_1_0_clk`` beside a vertex register file. Each
row end beside a macro that no core pair reaches within 0.9 um now gets a pair
of its own, eight in all. A trial that also centred the heaviest tree buffers
on straps reached 0.284% and 0.294%, but moving the tree's buffers put 44 ps
of skew on a queue path and lost 15.9 ps of setup in bist, so only the straps
were kept.

.. code-block:: text

   power: row-end straps at 46.620 um for the row end at 46.440 um
   fail drop/VDD: 0.39429 % (at most 0.3), 2.76 mV at clkbuf_macro_7 (125.712, 81.81)

Register file clock buffers
---------------------------

The worst drop moved to the register files' own clock buffers, each driving
two 25 fF clock pins from a row end at the core's top. Each is now centred on
the nearest core VDD strap, clear of the row-end straps, so that its current
reaches the via stack without running along the M1 and M2 rails.

.. code-block:: text

   fail drop/VDD: 0.30586 % (at most 0.3), 2.14 mV at clkbuf_macro_4 (48.492, 81.81)
   fail drop/VSS: 0.32429 % (at most 0.3), 2.27 mV at clkbuf_macro_5 (23.652, 82.08)

Top rows
--------

Both remaining hot spots lay in the top 14 rows, which the M6 pitch of
4.32 um leaves 3.8 um above the last M6 pair (the partition's supply pins).
Their current ran up the M5 straps from there. One more M6 pair now runs
1.5 um below the core's top edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - drop VDD
     - drop VSS
     - setup SS (ps)
     - hold FF (ps)
     - checked by
   * - macro grid (before)
     - 0.50%
     - 0.40%
     - 67.7
     - 9.0
     - sign-off, timing and layout groups
   * - row-end straps
     - 0.394%
     - 0.384%
     - 73.5
     - 11.0
     - whole sign-off run
   * - clock buffers on straps
     - 0.306%
     - 0.324%
     - 63.5
     - 11.9
     - whole sign-off run (OPEN on the drop alone)
   * - M6 pair at the top rows
     - 0.280%
     - under 0.280%
     - 10.4 (flow's reading)
     - 5.8 (flow's reading)
     - power and drop checks alone

With the last change both rails pass (``ir 2 of 2 items passed``, worst
1.96 mV, now over 20 M6 pin shapes for each rail). The whole sign-off of that
layout is in runs/signoff.csv. The timing figures of the last row are the
flow's own reading, which on this partition lies about 55 ps below the
sign-off's for setup.
