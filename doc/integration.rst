Merida-PXB integration notes
============================

Merida-PXB is placed once on each of the four dies of the board. It is a hard
block built in two levels: the hardened source partition ``pxb_source``,
placed six times, and the top ``merida_pxb``, which holds the spine, the
crossbar, the test access port and the BIST control. These notes give what the
die and the board must provide around it. Its ports and registers are listed
in the interface description, and its behaviour in the specification.

Figures marked "to be measured" are filled in from the routed levels.

Receivers
---------

Each of the five outputs feeds one receiver. ``ras0`` and ``ras1`` feed the
rasterizers of owners 2d and 2d+1 of this die (d = ``die_id``), and ``lnkN``
feeds the link adapter towards die (d + 1 + N) mod 4. Every receiver must
keep the following contract.

- It buffers at least ``CREDITS`` = 16 flits. The block never has more than
  ``CREDITS`` flits on an output whose credits have not come back.
- It returns one ``*_credit`` pulse, one cycle high, for each flit that it
  frees from its buffer. Pulses may come in consecutive cycles.
- It is reset by the block's ``rst_n``, discards every flit that it holds
  on it, and returns no credit for them.
- It checks the byte parity (``*_par``) and the sideband parity (``*_spar``)
  of every flit. A poisoned flit arrives with ``*_par[16]`` inverted, and
  ``*_perr`` marks a flit that failed the block's own output check. What the
  receiver does with a bad flit is outside this block.
- For each source, an owner keeps a 64-slot vertex cache and two uncached
  records, and updates them from the flits as the specification's section
  Flits describes. Flits of one source to one owner arrive in the order that
  the partition wrote them, and flits of different sources interleave. On a
  far die a source is told apart by the sending die as well as by ``*_src``.

The credit round trip is 12 cycles. With 16 credits, an output runs at one
flit a cycle as long as its receiver returns each credit within four cycles
of the earliest possible cycle (the cycle after the flit reaches the port).

The link adapter makes one copy of each link flit for each owner set in
``lnkN_owner`` (bit 0 for owner 2e, bit 1 for owner 2e+1 of far die e). A flit
for both owners of a far die crosses the link once and is copied at the far
end.

Port timing
-----------

The budgets below are the time of the 740.7 ps cycle that lies outside the
block, before an input pin or after an output pin. They are the
specification's limits. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
   * - ``geoN_*``
     - 330 ps
   * - ``rasN_*``
     - 300 ps
   * - ``lnkN_*``
     - 370 ps
   * - all other ports
     - 25% of the clock period

Resets
------

The minimum length and the effect of each reset are given in the interface
description (section Resets). ``rst_n`` is asynchronous to ``clk`` and is
synchronized inside, and ``clk`` must run while it is low. ``tck`` must run
while ``trst_n`` is low.

The board asserts ``rst_n`` on all four dies together, and the rasterizers and
link adapters of every die are on the same reset. It is held for at least the
time that the links need to drain, which depends on the link adapters and is
to be measured by the board team.

Traffic starts when ``geo_ready`` rises, after the internal reset and the
64-cycle mirror flush that follows ``rst_n``.

Die number strap
----------------

``die_id[1:0]`` is a static strap that gives the die's number on the board,
0 to 3, and every die of the board has a different number. It selects which
two owners are local and which far die each link serves. It must be tied to
its value before ``rst_n`` is released and must not change while the die runs.

Test access port
----------------

The test access port runs on ``tck`` at up to 25 MHz (40 ns), asynchronous to
``clk``, and ``tdo`` changes on the falling edge of ``tck``. Its 4-bit
instruction register selects IDCODE, BIST_CTRL, BIST_STATUS, ERR_STATUS or
BYPASS, with the codes and fields given in the interface description (section
Test access port registers).

The ``IDCODE`` parameter is ``32'h1A75_0001``. Its manufacturer field (bits
[11:1]) is set at chip integration, by overriding the parameter with the
manufacturer's identity code.

The port has no boundary scan register and no boundary scan instructions.
The die's boundary scan, where it has one, is provided at chip level.

Memory BIST is run as follows:

1. Read IDCODE to check the path.
2. Write 1 to BIST_CTRL, which starts March C- on all six partitions.
3. Read BIST_STATUS until all six done bits are set, and read the six fail
   bits.
4. Write 0 to BIST_CTRL and assert ``rst_n``. The partitions stay not ready
   from the start of the run until that reset.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the west edge. Every chain has one segment in each of the six partitions.
Shift runs with ``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns. In
functional use both are held at 0. The clock gates pass the clock while
``scan_en`` is high. The synchronizers and the test access port are not on
the chains.

The length and the inversion of each chain are to be measured from the
stitched netlist.

Clock
-----

``clk`` enters at the west edge, runs along the spine to its centre, and from
there reaches the six partition clock pins, at the middle of each partition's
spine edge, and the spine registers. The top tree is balanced against the
insertion delay of the partitions, and the skew over every register of both
levels is at most 120 ps. The insertion delay at the ``clk`` pin is to be
measured. Timing is closed with 25 ps (setup) and 8 ps (hold) of
uncertainty on ``clk`` and ``tck``, which must cover the jitter of the clock
sources.

Partition placement
-------------------

The block contains one hardened partition, placed six times. ``u_source0`` to
``u_source2`` form the north row, west to east, as drawn. ``u_source3`` to
``u_source5`` form the south row, west to east, mirrored about the x axis, so
that every geometry port faces its die edge and every flit port faces the
spine. The floorplan description gives the sizes.

Power
-----

Power comes from bumps over the whole outline on a 50 um pitch, VDD and VSS
alternating in a checkerboard. Each bump is a 20 um pad and is fed where the
M9 straps pass under it. M8 and M9 carry power only, and the top's signals
stay at or below M7.

The static drop of the block stays within 3% of the supply per rail at 1.25
times the power of the power-virus workload, counted from the bumps. The drop
in the package and the board comes on top of it. The power at the virus
workload is to be measured. Figures that rest on the macro power used for IR
analysis (1.5 mW per 128x64 macro and 1.2 mW per 64x64 macro) are estimates.

Views
-----

Each level is delivered with the views below. ``make handoff`` builds them
from a clean checkout into ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``merida_pxb``
     - ``pxb_source``
   * - GDS
     - whole block, with the six partitions merged in
     - partition
   * - LEF
     - abstract with signal pins on the edges, and supply pins on M9
     - abstract with signal pins, and supply pins on M6
   * - Liberty
     - one per corner (slow, typical, fast), each written in a session of
       its own and without the board's driving cells
     - one per corner, as for the top
   * - netlist
     - routed gate-level Verilog
     - routed gate-level Verilog
   * - SPEF
     - one, from the flow's extraction of the routed layout
     - one, as for the top
   * - SDC
     - one per mode (``func``, ``shift``, ``bist``), written flat with the
       port budgets resolved against the final clock tree
     - one per mode

The macro models have a typical view only, derated by 10%. Timing through the
vertex and tag macros is therefore an estimate at every corner.
