pxb_source: queue depth and cell count
======================================

The partition was planned at about 48,000 cells, and ``QUEUE_DEPTH`` may be 6
or 7, since the enqueue and grant loop needs at least 6. Synthesis at the slow
corner and 740.7 ps, with every register kept, was run at both depths on the
same RTL to choose the depth that comes nearest the plan.

Each queue entry holds a flit and its parity (153 flops), so the seventh entry
adds 8 x 153 = 1,224 flops and their read multiplexers. Neither depth comes
near the plan: the partition is about 29% smaller than estimated. Depth 7 is
the nearer one and is the flow's setting. The RTL's default and the
specification's parameter table still give 6 and must follow.

Synthesis's own lines are kept with the tools (``tools/logs``).

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - registers
     - area (um2, register files included)
     - against 48,000
   * - 6
     - 32,281
     - 12,205
     - 7,677
     - -33%
   * - 7
     - 34,288
     - 13,441
     - 8,137
     - -29%

Both depths meet the clock by synthesis's own estimate of the layout, with 5
and 1 ps to spare. The counts were taken while the RTL was still being
written, so they move with it, and every synthesis logs them anew.
