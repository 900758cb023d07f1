merida_pxb: first placement and global route
=============================================

The first placement of the top tells whether the spine of about 60 um carries
the five outputs and six flit columns. It ran on the partition's provisional
abstract (no timing arcs), with ideal clocks, at the slow corner. The top's RTL
was synthesized with the partition as a library cell, from a copy without the
``QUEUE_DEPTH`` override on the six instances, since a hardened block takes no
parameters.

Fences for the spine stages came first. The placer then kept every other cell
out of them, so the port buffers and the inverters behind the edge registers
went to the north and south strips, and the worst path to a link port missed
by 716 ps. The fences were replaced by registers set down before placement and
held through it: each column register across from the partition pin that it
serves, each edge register beside its port pin, and the centre registers in six
bands about the middle of the spine. The first script found the partition pin
over the clock net, so every column register stood at the east partition's
clock pin. The spine then carried 99% of its horizontal tracks at x = 420 um,
and global routing overflowed by 3,205 tracks. Skipping the clock and other
wide nets fixed it.

With the registers in place, the crossbar's multiplexers crowd the horizontal
layers at the centre. One site of padding on each side of the top's cells
takes the overflow from 47 to 39 tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              786322        161604           20.55%             1 /  0 / 29
   M3             1239892         73491            5.93%             0 /  2 / 26
   M4              989495        274111           27.70%             1 /  0 /  8
   M6              818860        184346           22.51%             1 /  0 /  6
   Total          6681753        744767           11.15%             3 /  2 / 69
   Startpoint: u_column_stage0.flit_out[61]$_SDFF_PP0_
   Endpoint: u_centre_stage0.flit_out[61]$_SDFF_PP0_
            -54.24   slack (VIOLATED)

.. list-table:: Placement and global route, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - placed setup slack (ps)
     - routed setup slack (ps)
     - overflow (tracks)
     - most of the spine used
   * - fences for the stages
     - -715.7
     -
     -
     -
   * - held registers, columns at the clock pin
     - +29.9
     -
     - 3,205
     - 99%
   * - columns at their partition pins
     - +29.9
     -
     - 58
     - 51%
   * - centre registers held at the middle
     - 0.0 or better
     -
     - 47
     - 55%
   * - one site of padding, estimated die
     - +90.6
     - +78.2
     - 32
     - 56%
   * - partition's placed outline, die 480.8 x 244.6
     - -6.3
     - -54.2
     - 69
     - 53%

The spine is wide enough. Across its 59.9 um, M2, M4 and M6 give 2,385
horizontal tracks after the routing adjustments, and the busiest cut (x =
220 um, west of the centre) takes 1,263 nets, 53%. The spine would need about
32 um at full use, or 45 um at 70%. The overflow that is left lies at the
crossbar, where the global router still finds 86% of what detailed routing
can fill, and no part of the die is above 100%.

The slack after global routing is lost on the hop from the outer column
registers to the centre (about 200 um of wire in one cycle, 647 ps), and in the
crossbar's select fanout. The global-route stage has no timing repair yet.

Pictures: ``doc/images/merida_pxb_placed.png`` and
``doc/images/merida_pxb_congestion.png`` (the congestion after a global route
of the same placement in OpenROAD).

Not checked: paths into and out of the partitions (the provisional view has no
arcs), the clock tree, scan stitching of the top's registers, detailed routing
and design rules.
