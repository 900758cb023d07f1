Merida-PXB integration notes
============================

Merida-PXB is placed once on each of the four dies of the board. It is a hard
block of 505.44 x 252.72 um built in two levels: the partition ``pxb_source``
of 157.68 x 92.88 um, placed six times, and the top ``merida_pxb``, which
holds the spine, the crossbar, the test access port and the BIST control.
These notes give what the die and the board must provide around the block and
what the chip team receives. The ports and registers are listed in the
interface description, and the behaviour in the specification.

``u_source0`` to ``u_source2`` form the north row, west to east, as drawn.
``u_source3`` to ``u_source5`` form the south row, west to east, mirrored
about the x axis, so that every geometry port faces its die edge and every
flit port faces the spine. The floorplan description gives the derivation of
the sizes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - modes
   * - ``clk``
     - west edge, at the middle of the spine
     - 740.7 ps (1.35 GHz)
     - ``func``, ``bist``
   * - ``clk``
     - as above
     - 10 ns
     - ``shift``
   * - ``tck``
     - west edge
     - 40 ns (25 MHz) at most, asynchronous to ``clk``
     - all

Timing is closed with 25 ps (setup) and 8 ps (hold) of uncertainty on both
clocks, which must cover the jitter of the clock sources. ``clk`` runs as a
buffer trunk along the spine to the die's centre, and a tree from there
reaches the six partition clock pins and the spine registers. The top tree is
balanced against the insertion delay of each partition, and the skew over
every register of both levels is at most 120 ps. In the final layouts the
clock reaches every register and macro clock pin of both levels between 487.1
and 553.6 ps after the ``clk`` pin at the slow corner and between 278.7 and
325.4 ps at the fast corner, read flat without uncertainty or derate, so the
skew over both levels is 66.5 ps and 46.7 ps (release 1.3 build, README).

Every crossing between ``clk`` and ``tck`` passes a two-flop synchronizer or is
qualified by one. Each crossing is bounded to 740.7 ps with no hold check, and
the delivered SDC files carry these bounds.

Resets
------

The two resets belong to different clock domains and can be asserted
independently. Each is asynchronous to its clock. ``rst_n`` is synchronized
inside, and ``clk`` must run while it is low. ``trst_n`` needs no ``tck``
while it is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - clears every ``clk`` register, reloads the credit counters and
       flushes the mirrors when it ends
   * - ``trst_n``
     - ``tck``
     - 10 ns
     - puts the test access port in Test-Logic-Reset

The internal reset lasts while ``rst_n`` is low and reaches the partitions five
or six cycles after it. ``geo_ready`` stays low through the internal reset and
the 64-cycle mirror flush that follows it, and traffic starts when it rises.
The interface description (section Resets) gives the first cycle after each
reset.

The board asserts ``rst_n`` on all four dies together, and holds it for at
least the time that the links need to drain, which the board sets from its
link adapters. The rasterizers and link adapters of every die are on the same
reset. A die reset alone would leave the mirrors of the other dies naming
vertices that its owners have lost, and a reset between the two flits of a
fill would leave an owner out of step (the design review, case DR-13).

The test access port has no power-up state. The board holds ``trst_n`` low
from power-up until the port is first used, so that the port's controller
cannot walk from its power-up state once ``tck`` runs. A reset by ``tms``
alone (five ``tck`` cycles with ``tms`` high) passes or leaves Update-DR when
it starts in Shift-DR, Exit1-DR, Pause-DR, Exit2-DR or Update-DR, and with
BIST_CTRL as the instruction and a 1 in its shift bit (from Shift-DR, ``tdi``
high at the first edge) that starts a BIST run, so a port whose state is
unknown is reset with ``trst_n``.

Die number strap
----------------

``die_id[1:0]`` is a static strap that gives the die's number on the board,
0 to 3, and every die of the board has a different number. It selects which
two owners are local and which far die each link serves. It must be tied to
its value before ``rst_n`` is released and must not change while the die
runs. Its paths are timed over two cycles.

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
  of every flit. A poisoned flit arrives with ``*_par[16]`` inverted and
  ``*_perr`` high. A triangle flit is not poisoned for a poisoned uncached
  flit of its own triangle, so a receiver treats a triangle that uses a
  record which came in a poisoned flit as bad. What the receiver does with a
  bad flit is outside this block.
- For each source, an owner keeps a 64-slot vertex cache and two uncached
  records, and updates them from the flits as the specification (section
  Flits) describes. Flits of one source to one owner arrive in the order that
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

The budgets below are the time of the cycle that lies outside the block,
before an input pin or after an output pin, in each mode. They are the
specification's limits. They count from the mean arrival of ``clk`` at the
block's registers, not from the ``clk`` pin. The delivered SDC files give them
against a reference pin, the clock pin of the register whose latency lies
nearest that mean. Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R``
and outputs to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` and ``bist``
     - ``shift``
   * - ``geoN_*``
     - 330 ps
     - 2.5 ns
   * - ``rasN_*``
     - 300 ps
     - 2.5 ns
   * - ``lnkN_*``
     - 370 ps
     - 2.5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``die_id``, ``scan_out``,
       ``err``
     - 185.2 ps (25% of the period)
     - 2.5 ns
   * - ``tms``, ``tdi``, ``tdo``, against ``tck``
     - 10 ns
     - 10 ns
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - asynchronous

``func`` holds ``scan_en`` and ``test_mode`` at 0, ``shift`` holds both at 1,
and ``bist`` holds both at 0 with the memory collars of the partitions
selected. In ``func`` and ``bist`` the scan data pins are unused and their paths
are not timed.

Pins
----

Every signal pin is 0.4 um deep, 24 nm wide on M4 and M5 and 32 nm wide on M6.
The pins on the east and west edges lie within the spine, in port order from
north to south, on M4 and M6 in turn.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``geo0_*`` to ``geo2_*``
     - north, each pin straight out from its partition's pin
     - M5
   * - ``geo3_*`` to ``geo5_*``
     - south, as above
     - M5
   * - ``ras0_*``, ``ras1_*``
     - east
     - M4, M6
   * - ``lnk0_*`` to ``lnk2_*``
     - west, half above and half below the test and static pins
     - M4, M6
   * - ``clk``
     - west, at the middle of the spine
     - M6
   * - ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``die_id``, ``err``
     - west, within 3 um above and below ``clk``
     - M4, M6

M8 and M9 carry power only, and the top's signals stay at or below M7. The
partitions own M1 to M6 over their area, so signals cross a partition only on
M7.

Power
-----

Power comes from bumps on a 50 um pitch over the whole outline, VDD and VSS
alternating in a checkerboard. Each bump is a 20 um pad over M9, which
holds a pair of 1.48 um straps every 5.0 um over the whole die, so that every
pad covers four straps of its own rail wholly and joins them along its whole
length; the sign-off's sources (signoff/merida_pxb.bumps.toml) put a feed
point every 1.6 um along each of them. The array takes as many columns and rows as
fit with every pad inside the die and is centred on it. On the 505.44 x
252.72 um outline that gives 10 columns at x = 27.72 + 50i um and 5 rows at
y = 26.36 + 50j um, or 50 bumps, 25 a rail. The bump at column i and row j is
VDD when i + j is even, so the south-west bump is VDD. The top's LEF gives each
rail as one pin that holds the block's grid, and the bumps meet it on M9.

The static drop of the block is limited to 3% of the supply per rail at 1.25
times the power of the power-virus workload, counted from the bumps, which is
2.4% at virus power. Static drop is linear in current and the drops of the
two levels add, so the 2.4% is split between them. The drop in the package
and the board comes on top of it.

.. list-table::
   :header-rows: 1

   * - part
     - path
     - share at virus power
     - final layouts (VDD, VSS)
   * - partition
     - from its M6 supply pins to its rails
     - 0.3%
     - 0.280%, 0.274%
   * - top
     - from the bumps to the partition pins and the top's cells
     - 2.1%
     - 0.63%, 0.67%
   * - whole block
     - from the bumps to any rail
     - 2.4%
     - 0.95% (the two levels' worst added)

The final figures are those of the sign-off's drop check at each level. The
power at the virus workload is 85.7 mW a partition and 25.9 mW for the top's
own cells, 540.0 mW in all, at 0.7 V. These figures rest on the specification's register file power (1.5 mW
per ``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_64x64``) and are
estimates.

Supply pins of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail of a partition has 22 M6 straps, each 156.6 um long (0.54 to
157.14 um in the partition's frame). The top's M7 straps run over them in
pairs, a VSS strap and a VDD strap one width and one spacing east of it, at a
pitch of 10.368 um. The partitions' origins stand a whole number of pitches
apart (165.888 um is 16 pitches), so every placement, mirrored rows included,
sees the crossings at the same places of its own outline. Fifteen M7 straps
of each rail cross each M6 strap of that rail.

The partition's LEF gives each M6 strap as 15 abutting pieces, one for each
crossing, cut midway between crossings, so each rail has 330 pin shapes. The
metal and the GDS are those of the whole strap, and the pieces are one net.
The sign-off's drop check at the top draws a block's current at the middle of
each pin shape. With each 156 um strap one pin shape, that node lies where no
current passes between the levels, because the partition's cells draw their
current along the whole strap and it reaches the top through the via arrays
at the crossings. With whole straps the check read 5.80% (VDD) and 6.06%
(VSS) on an earlier layout, against the top's 2.1% (the static drop
description, section Top). With one piece for each crossing, each M6-to-M7
via array lies whole inside one piece, and the check draws the current where
it passes between the levels.

Test
----

Test access port
~~~~~~~~~~~~~~~~

The test access port runs on ``tck`` and changes ``tdo`` on its falling edge.
The interface description (section Test access port registers) gives the
codes, the fields and the effect of Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - instruction
     - use
   * - IDCODE
     - 32-bit identification, ``32'h2A75_0001``
   * - BIST_CTRL
     - the BIST run bit
   * - BIST_STATUS
     - done and fail bits, one of each for each partition
   * - ERR_STATUS
     - sticky error bits of the partitions and the outputs
   * - BYPASS
     - every other code

The manufacturer field of the identification code (bits [11:1]) is set at
chip integration by overriding the ``IDCODE`` parameter of the top. The
delivered netlist and layout carry ``32'h2A75_0001``, so another value means
a new build of the top. The port has no boundary scan register and no
boundary scan instructions. The die's boundary scan, where it has one, is
provided at chip level.

Memory BIST
~~~~~~~~~~~

Each partition runs March C- at speed on its eight register files, in the
``bist`` setting with ``clk`` at 740.7 ps. A run is started on an idle block
as follows:

1. Read IDCODE to check the path.
2. Write 1 to BIST_CTRL, which starts March C- on all six partitions.
3. Read BIST_STATUS until all six done bits are set, then read the six fail
   bits. A fail bit reads 1 only with its done bit.
4. Write 0 to BIST_CTRL and assert ``rst_n``. The partitions stay not ready
   from the start of the run until that reset.

Scan
~~~~

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the west edge. Chain j passes segment j of every partition in the order
``u_source0``, ``u_source1``, ``u_source2``, ``u_source5``, ``u_source4``,
``u_source3``, and then the top's own segment to ``scan_out[j]``. Shift runs
with ``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns. In functional use
both are held at 0. The clock gates pass the clock while ``scan_en`` is high.
The synchronizers and the test access port are not on the chains.

The chains have no lockup latches. Every hop between the levels is timed in
the ``shift`` mode at both corners. The kit's scan flop has only an inverted
output, so a chain of L flops gives ``scan_in`` back at ``scan_out`` after L
shift cycles, inverted when L is odd. In the final layouts the chains hold
5,488 to 5,495 flops, 87,892 in all, and
six of them invert.

Spare cells
-----------

Both levels carry spare cells for a later repair in metal only. The groups
stand on a grid, one at the middle of each tile, and every instance name
starts with ``spare_`` (``spare_g012_nand2_1``, group 12 counted from the
south-west corner, west to east and then north). A query for ``spare_*``
lists them, and ``build/LEVEL/spare/spare.rpt`` gives the place of each
group.

.. list-table::
   :header-rows: 1

   * - level
     - where
     - groups
     - cells a group
     - cells
   * - ``pxb_source``
     - the whole core, a grid of 8 by 5 tiles of 19.6 x 18.4 um
     - 40 in each partition
     - 2 NAND2x1, 2 NOR2x1, 2 INVx2, 2 BUFx2, 1 AO21x1, 2 AO22x1, 3
       DFFHQNx1, TIEHIx1, TIELOx1
     - 640 in each partition, 3,840 in the six
   * - ``merida_pxb``
     - the spine, a grid of 20 by 2 tiles of 25.2 x 29.7 um
     - 40
     - NAND2x1, NOR2x1, INVx2, BUFx2, AO21x1, AO22x1, DFFHQNx1, TIEHIx1,
       TIELOx1
     - 360

All are regular-Vt cells. The NAND inputs are tied high through the group's
TIEHI and every other input low through its TIELO, the flop's clock
included, and every output is open. No point of a partition's core lies
farther than 16.5 um from a group, and no point of the spine farther than
19.5 um. The kit has no multiplexer among the cells in use, so an AO22 with
an inverter on its select stands in for one. A repair that takes a spare
flop must move its clock pin from the tie to a nearby leaf clock net, whose
delay then changes, so that leaf and the flop's paths must be timed again.

Timing results
--------------

From the release 1.3 build (README, Release 1.3):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top setup slack at 740.7 ps, slow corner, every mode
     - +57.1 ps
   * - top hold slack, fast corner, every mode
     - +3.6 ps
   * - partition setup slack, slow corner, every mode
     - +73.5 ps
   * - partition hold slack, fast corner, every mode
     - +9.8 ps
   * - setup and hold slack read flat over both levels
     - +47.3 ps and +11.7 ps

Views
-----

Each level is delivered in a folder of its own, ``build/handoff/LEVEL/``.
``make signoff`` builds both levels and runs the sign-off, and ``make handoff``
then gathers the views from the same final databases, copies the sign-off's
report of each level beside them (``signoff.json``), which records the
digests of the layout and views that it checked, and lists the digest of every
view in ``SHA256SUMS``. The hand-off checks then run on the folder.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 18 22

   * - view
     - ``merida_pxb``
     - ``pxb_source``
     - written by
     - checked by
   * - GDS
     - whole block, with the partition's own GDS in its six places
     - partition
     - final stage (``final-top``, ``final-source``)
     - ``check-handoff-gds``, ``check-handoff-run``, the sign-off's DRC and
       LVS
   * - LEF
     - signal pins on the edges, and each supply rail as one pin with the
       block's grid
     - signal pins, and the supply pins on M6 in pieces, one for each M7
       crossing
     - abstract stage (``abstract-top``, ``abstract-source``)
     - ``check-handoff-link``, ``check-handoff-pieces``,
       ``check-handoff-run``
   * - Liberty, one for each corner (slow, typical, fast)
     - written in a session of its own for each corner, without the board's
       driving cells
     - as for the top
     - abstract stage
     - ``check-handoff-liberty`` (both levels, slow and fast),
       ``check-handoff-link``, ``check-handoff-run``
   * - netlist
     - routed gate-level Verilog, the partitions as instances
     - routed gate-level Verilog
     - final stage
     - ``check-handoff-link``, ``prove-top`` and ``prove-source``,
       ``check-scan``
   * - SPEF
     - one file, from the extraction of the routed layout
     - one file, as for the top
     - final stage
     - ``check-handoff-liberty`` and ``check-flat-timing`` read both
   * - SDC, one for each mode (``func``, ``shift``, ``bist``)
     - flat, with the port budgets resolved against the final clock tree
     - as for the top
     - hand-off stage (``handoff-top``, ``handoff-source``)
     - ``check-handoff-sdc``

The partition's timing views give its delays without its own 5% derate, which
the reader applies to them as to those of any cell, and give setup and hold
with that derate. The reader adds its own clock uncertainty. The top's views
are written by the same step.

Hand-off checks
~~~~~~~~~~~~~~~

``make handoff`` runs the checks below once the views are gathered, and
``make check-handoff HANDOFF_CHECK_DIR=FOLDER`` runs them on any hand-off
folder. Each fails when it cannot run. ``make check-handoff-bad`` runs each of
them once on a bad copy of its input, made from the folder, and passes only
when every one of them fails.

.. list-table::
   :header-rows: 1

   * - target
     - fails when
     - bad input
   * - ``check-handoff-run``
     - a view is missing or differs from its digest in ``SHA256SUMS``, a
       level's GDS is not the one that its sign-off read, or the partition's
       GDS, LEF or Liberty is not the one that the top's sign-off read
     - the partition's LEF replaced, with ``SHA256SUMS`` renewed
   * - ``check-handoff-link``
     - the top's netlist, read with the kit's cell and register file LEFs and
       Liberty and the partition's LEF and slow Liberty, does not link
       ``merida_pxb``, a cell has no Liberty view (tap, filler and decap
       cells aside), a partition pin of the netlist is missing in the LEF, or
       the partition's LEF and Liberty name other pins
     - the partition's LEF without the pin ``err``
   * - ``check-handoff-pieces``
     - a piece of the partition's supply pins holds other than one whole M7
       crossing of its rail, or the pieces of a strap do not abut
     - the same LEF with each strap joined into one shape
   * - ``check-handoff-liberty``
     - at the slow or fast corner, a level's Liberty differs by more than
       5 ps from the routed level read by the open timing engine (netlist,
       SPEF and the views' constraints; the top with the partition's view of
       the same corner), in setup, hold or clock-to-output, at every scalar
       port and the first, middle and last bit of each bus. The top's
       ``die_id``, ``rst_n`` and ``trst_n`` are left out, since their
       constraints hold exceptions that a view cannot (a two-cycle multicycle,
       bounds that ignore clock latency), and so are the TAP's ``tdi``,
       ``tms`` and ``tdo``, timed against ``tck``; ``tdo`` leaves on its
       falling edge, which the comparison does not read. On the views of the
       first 2:1 layout, ``tdi`` and ``tms`` read up to 10.6 ps more setup and
       hold in the slow view than in the layout: pessimistic, against a 40 ns
       period. Each port left out is printed.
     - the fast view given as the slow one, for each level
   * - ``check-handoff-gds``
     - the top cell is not the level's name, a layer lies outside the ASAP7
       layers that the level may hold (up to M6 for the partition, up to M9
       for the top), a cell other than the register files is empty, a cell
       holds the same shape twice on a layer more often than the kit's own
       layout of that cell does, or the partition inside the top's GDS
       differs from the partition's own GDS in the shape count or merged
       area of a cell on any layer
     - the partition's GDS with an M7 shape in its top cell, the partition's
       GDS with a shape on 31/0, and the top's GDS with the shapes of one
       standard cell added to it again
   * - ``check-handoff-sdc``
     - reading a level's SDC on its netlist gives any warning or error, such
       as an object that matches nothing, or the SDC sources another file
     - the partition's ``func`` SDC with the port ``geo_kpar`` named
       ``geo_kparity``

On the release 1.3 build (README, Release 1.3), ``make handoff`` passed
every check. Each Liberty view lay within 4.3 ps of its level's routed
timing, against the check's 5 ps: the partition's within 4.24 ps at the slow
corner and 2.09 ps at the fast one, both in the setup of ``rst_n``, which
now reaches the ready register as well as the partition's reset register,
and within 0.75 ps elsewhere; the top's within 1.29 ps and 0.77 ps.
``make check-handoff-bad`` saw each of the nine checks fail on its bad input
there.

Each GDS holds only layers of the kit: those of the kit's cells, the routing
layers and the die area on 235/0, which is the ``DIEAREA`` layer of the kit's
LEF/DEF layer map and makes no mask. The streams do not read the DEF's soft
placement blockages, which have no layer in the kit. The top's stream reads
the kit's cell GDS before the partition's GDS and skips every cell that is
already filled, so the cells and vias that both levels use are filled once.
The partition's cell, which the top's DEF leaves empty, is filled from the
partition's GDS.

Revision B
----------

The delivered layouts are revision B, built from its RTL in release 1.3. A
partition treats a triangle beat with a nonzero reserved field ``[127:112]``
as a sequence error, and IDCODE reads ``32'h2A75_0001`` (version 2), which is
how software tells the revisions apart. Revision A's layouts are release
1.1's and revision B's earlier ones, made in metal on them, release 1.2's
(README, Releases); both lack the repairs of release 1.3. Release 1.3 uses
no spare cell: each partition keeps its 640 (120 flops among them) and the
top its 360.

Known limits
------------

- The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
  typical view only, which every corner reads, derated by 10%. Timing through
  them is an estimate at every corner.
- The register files have no layout in the kit. Their cells in both GDS files
  are empty and are filled at the chip's merge. Their power is the
  specification's estimate, so the power and drop figures are estimates.
- The sign-off's DRC runs on a sample of windows (36 of 135 windows in the
  partition, 245 of 1,225 windows at the top), not on the whole layout, and
  passes on both samples of the release build. An earlier top's sample found
  a V0.M1.AUX.3 marker inside a partition, where an M1 wire of the
  partition's router lay beside a cell's own M1; the partition's router now
  starts at M2 (README, Release 1.0). Windows that no sample drew are not
  checked.
- ASAP7 has no LVS deck. The sign-off's LVS traces the metal to the cells'
  pins and compares no devices.
- ASAP7 has one set of extraction rules, so each level has one SPEF, which
  serves every corner. There is no SPEF for each corner.
- No test patterns come with the block. The scan chains are checked by
  shifting a pattern through each of them in simulation of the final
  netlists.
- The review case DR-13 across dies (one die reset alone) needs a bench of the
  board and is not simulated. The board rule under Resets stands in for it.
