merida_pxb: scan segment and clock tree
=======================================

The top's own 4,006 functional flops were swapped to their scan twins after the
floorplan and stitched after the first global placement into 16 segments of 250
or 251 flops, each from the last partition's ``scan_out[j]`` pin (u_source5
at first, u_source3 since the chains serpentine through the partitions) to the
``scan_out[j]`` port. The 86 synchronizer and test access port flops stay out. The layout's
constraints leave ``scan_en`` and ``test_mode`` free with 13 cycles of setup on
the shift paths, so that hold is repaired on them at the fast corner. No chain
ends on a synchronizer, and no lockup latch was needed, because the top's
registers and the partitions' are balanced within the skew below in shift too.

The clock enters at the west pin, runs through a chain of buffers along the
spine's centre line to the die's centre, and the tree builder takes it from
there to the six partition clock pins and the top's registers. The chain was
four BUFx16f in the runs below and is now two BUFx24. The mean latency of the
top's registers at sign-off went from 541 to 525 ps, though the partition's
views changed in the same run. The tree balances each partition by the
insertion delay of its view.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_trunk_4" has 4016 sinks.
   slow: u_source0 registers at 507.7 ps (early) and 616.0 ps (late)
   slow: skew over both levels 61.0 ps early, 32.5 ps late

The first tree was built on the partition's provisional view, whose clock pin
carries the unbuffered load of all 12,205 of its sinks (2.7 pF) and no
insertion delay. The builder drove that load through chains 51 cells deep, and
the top's registers arrived 1.72 to 1.79 ns after the edge. Until the
partition's routed views were written, the tree was built on views written
from the partition's own clock tree stage (``make views-top``), which carry
the load of its root buffer and its insertion delay. The first of those came
from a partition tree whose register files were clocked 316 ps apart, which
left a spread of 216 ps over both levels and over 4,000 hold buffers at the
partition boundary. The partition's next tree cut that spread to 61 ps.

Hold repair took over 5,000 buffers in the first runs. The kit's delay cells
(HB1xp67 to HB4xp67) are now allowed for hold repair alone, and the hold
margin is 0, because the timing of the flow already reads hold as sign-off
does. With the partition's second tree, the buffers added at the tree fell
from 4,198 to 605. The global route stage still adds about 3,000, mostly at
the partitions' flit outputs.

.. list-table:: Clock tree stage, slow corner unless noted
   :header-rows: 1

   * - run
     - top register latency (ps)
     - skew over both levels (ps)
     - hold buffers
   * - provisional view (2.7 pF clock pin)
     - 1,720 to 1,786
     -
     - 5,106 (limit reached)
   * - views from the partition's first tree
     - 728 to 737
     - 216
     - 4,198
   * - same, delay cells allowed for hold
     - 728 to 737
     - 216
     - 2,477
   * - views from the partition's second tree
     - 634 to 646
     - 61
     - 1,033
   * - same, hold margin 0
     - 634 to 646
     - 61
     - 605
   * - partition's routed views
     - 628 to 635
     - 51
     - 910

Not checked here: the chains were not shifted in simulation, and the clock
estimate on M5 reads the top's registers about 50 to 70 ps later than the
extracted routing does. The skew over both levels of the routed top is in
``merida_pxb-route``.
