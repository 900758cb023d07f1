Merida-PXB design review
========================

The architecture plan was reviewed before design work by engineers who had no
part in it. They worked concrete cases through the plan (ordinary traffic,
limits, errors and mode changes, and the area, timing and power budgets) and
reported only faults that they could show with a failing case. A second
reading added the cases DR-13 to DR-17 on resets, counter wrap and parity.
Every case was fixed in the specification or in the floorplan, and no target
was relaxed.

Testbench runs are named by their plusargs. Layout runs are kept with their
records under ``runs/``. The random runs (``+test=random`` with seeds 1 and 2)
mix hits, misses, configuration and random credit delays, so they exercise
most cases together as well.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A partition requested an output for as long as it held flits that were
       not yet granted. The grant takes at least two cycles to come back, so a
       lone flit in an idle queue was granted two or three times. Each extra
       grant spent a credit that never returned, and after about a dozen idle
       gaps the output had no credit left and the partition stalled.
     - The partition raises one registered enqueue pulse for each committed
       flit and output. The arbiter keeps 30 counts (source by output) of
       flits committed and not yet granted, and grants only while a count or
       an arriving pulse is non-zero.
     - ``+test=sparse`` (isolated flits and idle gaps on every output, more
       flits than any output has credits, and a drain check at the end)
   * - DR-2
     - serious
     - In the triangle (64, 65, 128), vertices 64 and 128 share slot 0. Vertex
       128 was marked uncached but left as an ordinary vertex flit with a
       slot, so the owner wrote it into slot 0 while the mirror still held 64.
       That triangle and every later hit on 64 used the wrong vertex.
     - Uncached vertices have a flit kind of their own and go to two records
       per source outside the cache, chosen by flags in the triangle flit. A
       vertex is uncached when an earlier vertex of the same triangle holds
       its slot with another tag, and its lookup writes nothing.
     - ``+test=conflict`` (the triangle (64, 65, 128), mesh rows 64 vertices
       wide, repeated vertices and back-to-back triangles on the same slots)
   * - DR-3
     - serious
     - A triangle for both owners of one far die was queued twice and sent
       twice over the link. The link then carried the same order tag twice
       from one source, and the order check failed on legal traffic.
     - The flits for the two owners of a far die are identical. A link order
       FIFO keeps one entry for each packer flit with a 2-bit owner mask, and
       the link sends the flit once with that mask on ``lnkN_owner``.
     - ``+test=conflict``, whose triangles to both owners of a far die must
       leave the link once with owner mask 11
   * - DR-4
     - serious
     - The four 64-bit vertex macros hold the 256-bit record with no room for
       its 32 parity bits. A bit flipped at the input or in a macro left with
       good parity, and a flipped upper index bit could hit a stale tag and
       name the wrong vertex with good parity.
     - Every byte is checked at the ingress. Flops beside the vertex macros
       (128 x 4) keep a folded parity bit per quarter, and a read that
       disagrees with it poisons the flits built from it. A configuration
       beat that fails parity is dropped and counts as a sequence error.
     - ``+test=parity``, which injects a single-bit error in each field class
       and checks the flits against the specification's error table
   * - DR-5
     - serious
     - A core reset alone reloaded the credit counters while the receivers
       still held flits, so a full receiver could be sent twice its depth.
     - The receivers of all five outputs are on the block's ``rst_n`` and
       discard their flits on it. Credit pulses are ignored during reset, and
       ``CREDITS`` is the receiver depth (16).
     - ``+test=reset`` (a core reset in mid-traffic with full receivers, and
       an access in the first cycle after it)
   * - DR-6
     - serious
     - The narrowest spine cut carries 825 flit wires. At 60% use of M4 and
       M6 they need about 38 um, and about 44 um with the M6 straps and the
       control wires, against 30 um set aside in a 45 um spine.
     - The spine is widened to about 60 um, which sets the partitions at
       about 159 x 89 um and the die at about 510 x 255 um, as the floorplan
       description derives.
     - first top-level placement and global route, with the congestion map in
       its run record
   * - DR-7
     - serious (estimate)
     - A 50 um checkerboard gives each rail one bump per 5,000 um2. An
       estimate scaled to this kit puts the drop of the top grid alone at
       2.1% or more at the estimated 1.3 W/mm2, above the 1.9% share that the
       plan gave it.
     - The budget is split 0.3% to the partition and 2.1% to the top, 2.4% at
       virus power in all (3% at 1.25 times). The M7 to M9 straps are set
       from the bump geometry, with several M9 straps of each rail under each
       of its pads.
     - grid-only IR analysis of the top floorplan at the estimated virus
       current, before placement, then the sign-off IR check at each level
   * - DR-8
     - moderate
     - The tag is ``v[31:6]``, so after 2^32 vertices (about 6 s of traffic) a
       slot that was left untouched that long hits on a vertex that was never
       sent.
     - The mirrors are flushed when bit 31 of the vertex counter changes (see
       DR-14). The PRESET configuration sets the counter and flushes.
     - ``+test=edges`` (a counter preset near the wrap)
   * - DR-9
     - moderate
     - A test access port reset during March C- left tag words with random
       valid bits while traffic went on, and a finished BIST left zeros in the
       vertex buffer that a triangle could still name.
     - ``geo_ready`` falls when a BIST run starts. After the run ends or is
       stopped, the partition stays not ready until the next ``rst_n``, which
       also flushes the mirrors.
     - ``+test=bist`` (a run stopped in mid-run, then ``rst_n`` and traffic)
   * - DR-10
     - moderate
     - A queue entry is freed only after the enqueue and grant loop of L
       cycles, so a queue passes at most ``QUEUE_DEPTH`` / L flits a cycle. A
       small depth misses the rate of one triangle every three cycles.
     - The specification counts L = 6 and requires ``QUEUE_DEPTH`` >= L,
       which cuts the accepted range of 2 to 7 down to 6 to 7.
     - ``+test=throughput`` at ``QUEUE_DEPTH`` = 6
   * - DR-11
     - moderate
     - The power virus cannot run a partition at seven cycles a triangle,
       because every output takes one flit a cycle from six sources.
     - The virus rate is stated as one triangle per 42 cycles per partition,
       which saturates every output and the spine while the macros draw their
       stated power.
     - ``+test=virus`` and its power window
   * - DR-12
     - moderate
     - Order tags are 16 bits wide and wrap after 65,536 triangles. Read as
       plain integers, they stop increasing on legal traffic.
     - Tags are compared modulo 2^16. A tag is later than another when it
       leads it by 1 to 2^15 - 1.
     - ``+test=edges`` (order tags starting just below the wrap)
   * - DR-13
     - serious
     - A reset of one die alone leaves the mirrors of the other dies naming
       vertices that its owners have lost. A reset that falls between the two
       flits of a fill leaves the owner out of step.
     - A board rule asserts ``rst_n`` on all four dies together, for at
       least the time that the links need to drain. The interface description
       (section Resets) and the integration notes state it.
     - ``+test=reset``, for the die's own part: ``rst_n`` falls while an owner
       holds the first flit of a fill, its receiver is reset with it, and the
       traffic after the reset is checked against a flushed mirror. The case
       across dies needs a bench of the board and is not simulated; the board
       rule stands in the interface description and the integration notes.
   * - DR-14
     - moderate
     - A triangle looked up just after a counter wrap may still name a vertex
       from just before it, so its tag is cached again after the wrap flush.
       That tag survives until the same number comes round and then hits on a
       vertex that was never sent. A preset opens the same hole.
     - The mirrors are flushed at every change of bit 31 of the vertex
       counter. A tag is cached within 128 vertices of its vertex, so it is
       gone before the number recurs. A triangle after a preset may name only
       vertices received after the preset.
     - ``+test=edges``: presets just below each change of bit 31 (0 to 1 and
       1 to 0), and the same three vertices named by a triangle just before
       and just after the change, which must be sent again. A full round of
       the counter (2^32 vertices) is not simulated; the argument above
       covers it.
   * - DR-15
     - serious
     - After a kind parity error the beat's kind cannot be trusted. Whether
       the beat is dropped or taken as the kind it shows, every later vertex
       can be numbered wrongly while the flits leave with good parity.
     - A kind parity error, a reserved kind, a sequence error, a
       configuration parity error or a counter error poisons every later flit
       until ``rst_n``.
     - ``+test=parity``: the kind parity bit and, separately, the kind
       itself flipped on the second beat of a vertex, a reserved kind, a
       sequence error, and a configuration beat and a PRESET beat that fail
       parity. Every later flit of the partition must leave poisoned, until
       a core reset.
   * - DR-16
     - serious
     - After a poisoned fill, the owner's slot may hold a bad vertex while the
       mirror marks it valid. Later triangles hit that slot and leave with
       good parity.
     - A poisoned fill marks the mirror suspect. Every triangle flit is
       poisoned while it is suspect, and the automatic flush that it requests
       clears it.
     - ``+test=parity``: a vertex with a bad quarter, and a second triangle
       on the same vertices right behind the first, which hits the slot that
       the poisoned fill wrote and must leave poisoned; the stream then
       pauses until the flush is done.
   * - DR-17
     - moderate
     - With the folded bit taken from the byte parity bits, two failed bytes
       in one quarter cancel and the quarter leaves with good parity.
     - The folded bit is the parity of the quarter's 64 data bits, inverted
       when any of its bytes failed the ingress check.
     - ``+test=parity``: one flipped bit in each of two bytes of one
       quarter

The 2:1 outline
---------------

The outline was changed to the specification's 2:1 rectangle at most
119,000 um2. Before the layout work, its derivation (the floorplan
description, section Outline) was read against the requirements and the
specification by a reader who had no part in the layout, in the same way, with
a failing case for each finding.

.. list-table:: Review cases of the outline
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - DR-18
     - serious
     - The new outline had been built only to global route, where it read
       -63.6 ps of setup and 160 overflowing edges against -40.8 ps and 79
       for the layout of the 244.62 um tall die, which closed at only +3.7 ps.
       The measured column of the floorplan description mixed figures of
       both layouts.
     - The outline was taken through detailed route, the last repair and the
       whole sign-off, and every measured figure now comes from that run.
     - run record "merida_pxb: a 2:1 outline", README targets table
   * - DR-19
     - moderate
     - The spine cut subtracted the tracks of M6 straps that the top does
       not have, and left out the via stacks under each M7 strap, which take
       about two M4 and two to three M6 tracks at every other rail. Under a
       strap only 12.5 to 13.4 wires per um fit, so the count alone does not
       show that the 895 wires pass.
     - The section Spine gives the cut with the stacks and rests the claim on
       the measured global and detailed route of the 59.4 um spine.
     - global route congestion map, routing check of the sign-off
   * - DR-20
     - moderate
     - The 66% starting utilization was taken from the depth-7 synthesis
       (8,137 um2). The current netlist is 8,372 um2, 67.8% of the 12,340 um2
       core, and no core within the 12,720 um2 limit brings it to 66%.
     - The partition and its outline are unchanged. The floorplan
       description gives the measured 67.8% beside the plan's 66%, and no
       cell area was removed to reach the plan's figure.
     - floorplan description, section Outline
   * - DR-21
     - moderate
     - The grid-only drop analysis ran at the early estimate of 1.3 W/mm2,
       3.6 times below the measured 537 mW. Scaled to that power it would read
       about 2.0% on VDD and 2.25% on VSS, so it does not prove the straps.
     - The description no longer claims that it does. The grid is held to its
       share by the sign-off's drop check at the measured power.
     - the sign-off's drop check
   * - DR-22
     - minor
     - The die width came from three partitions and four 8 um margins, while
       the columns stood on the M7 pitch. A partition four sites wider would
       have put the east column 12.6 um outside the die.
     - The width is now the first column, two column pitches, one partition
       and the east end. The floorplan stage stops on a channel, die end or
       edge strip over 10 um, and the outline check fails on a partition
       outside the die.
     - ``make check-top-floorplan``
   * - DR-23
     - minor
     - Figures of the planned 510 x 255 um die (bump grid, virus current)
       stood beside the new outline, and the edge strips were given as 6.21
       um where the layout has 6.216 um and 6.204 um.
     - The figures were taken from the new floorplan.
     - floorplan description
   * - DR-24
     - minor
     - The partitions are chained 0, 1, 2, 5, 4, 3, so the south row's scan
       hops run 214 to 307 um along the spine edge. The description said that
       the chains run along each row.
     - The description lists the hops, which are counted among the spine's
       control wires.
     - floorplan description, section Partitions

The review found the following sound: the outline's limits and arithmetic,
the column pitch of 15 M7 pitches as the least that fits a partition, the wire
count of the spine buses (about 800), the edge strips for 149 geometry pins a
partition, the origins on the 0.432 um grid in both rows, the supply-pin
pieces (14 crossings on each of 20 straps a rail, 5.05 um left at each end, a
snapped pair at most 24 nm off its place), the split of the drop budget, the
bump array and the clock pins.

The release 1.1 outline
-----------------------

The outline was derived again for partitions that start at the
specification's 66% (floorplan description, section Outline). The derivation
was read against the requirements, the specification and the layout scripts
by a reader who had no part in it, while the first layouts of the new
outline were being built, and every finding was settled before the release
build.

.. list-table:: Review cases of the release 1.1 outline
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - DR-25
     - serious
     - The spine kept the 59.4 um of release 1.0, 4.3 um above the 55 um that
       its cut and cells give, and 59.4 um had itself been what the 1.0
       outline left over.
     - Both heights were routed globally on the new outline. At 55.08 um the
       crossbar's horizontal layers overflowed by 366 tracks on 350 edges, at
       59.4 um by 13. The spine keeps 59.4 um on that measurement.
     - run record "Both levels: the release 1.1 outline"
   * - DR-26
     - serious
     - The core's width is 36 strap pitches, so the M5 pair on the east core
       edge was not drawn and all 340 rows ran 4 um past the last pair. A
       row end like that had cost 3.5 mV in 1.0, against a share of 2.1 mV.
     - One more M5 pair stands 1.5 um inside the east core edge. The width
       of 2,900 sites is given its real reason, a partition of 157.68 um on
       the 0.432 um grid.
     - the partition's drop check at sign-off
   * - DR-27
     - serious
     - The committed bump sources, which the sign-off and the own drop check
       read, still held the 1.0 array, and nothing renewed them in a clean
       build.
     - The file is renewed from the 1.1 floorplan. ``make check-bumps-top``
       compares it with the floorplan's own and stops the top's sign-off and
       CI on a difference (seen to fail on the 1.0 file).
     - ``make check-bumps-top``
   * - DR-28
     - minor
     - The cut's count under a strap did not reproduce: 13 free M4 and 7 to
       8 free M6 tracks per um at 60% use give 12.0 to 12.6 wires per um, so
       71 to 75 um for 895 wires, and the crossbar's columns hold two to
       three times the spine's mean cell area.
     - The figures are corrected, and the section Spine takes the sum of cut
       and cells as a lower bound only. The height rests on the global
       routes of DR-25.
     - floorplan description, section Spine
   * - DR-29
     - minor
     - The centred bump array stands farther from the die's corners on the
       wider die, the own drop check had 0.25 points of margin in 1.0, and
       the grid-only estimate still ran at 1.3 W/mm2, a third of the
       measured virus power.
     - The estimate runs at the measured 536.5 mW and cell counts. At that
       power it read 2.54% (VDD) and 2.48% (VSS) on the 1.0 floorplan and
       3.04% and 2.92% on the 1.1 floorplan, so every bump column now has
       four M9 pairs under its pads instead of three (2.74% and 2.69%). A
       pair midway between the columns gained 0.04 points and was left out.
       The drop of the 1.1 layouts is measured by the sign-off and by
       ``make check-top-drop``. The first 1.1 build failed the own check
       (2.33%), at the corners that DR-29 names, and each pad fed only three
       of its four straps; release 1.1 has M9 pairs every 5.0 um over the
       whole die, each pad feeding four straps along its length (2.06% and
       2.16% grid-only, 1.62% and 1.67% by the own check on the routed
       layout).
     - IR drop description
   * - DR-30
     - minor
     - The 65.5 to 66.5% window leaves 53 um2 of room on the new core, and
       the placed bound of 0.66 lay above the starting window's 0.655.
     - The Outline gives the area band, the rule for the rows and the queue
       depth of 7 that the outline is set for. The placed bound is 0.655.
     - ``make check-floorplan-source``
   * - DR-31
     - minor
     - The 3.78 um edge strips have 8 rows each, and their share of port
       buffers and delay cells was taken from an older layout.
     - The release 1.1 strips hold 92.0 um2 of cells (122 delay cells) in
       2,038 um2 of rows, 4.5%. The 1.0 strips held 103.2 um2 in 4,265 um2.
       The port step now stops on a pin that misses hold with no room for
       a delay cell, instead of skipping it; seen to stop with a 400 ps
       setup margin (150 pins).
     - the top's hold at FF at sign-off
   * - DR-32
     - minor
     - No check held the top's pins to their edges, nor the partition's spine
       pins to their span.
     - ``checks/top_floorplan.py`` holds every top pin to its edge and the
       east and west pins to the spine, and the floorplan check holds the
       partition's spine pins to their 80 um span. Each was seen to fail on
       a moved pin.
     - ``make check-top-floorplan``, ``make check-floorplan-source``
   * - DR-33
     - minor
     - The spine's figures counted spare cells that no step inserted yet.
     - The spare-cell stages add them after placement at both levels, and
       the spine's figures are measured.
     - run record "Both levels: spare cells"
   * - DR-34
     - minor
     - The integration notes, the IR drop description and the README still
       gave the 1.0 outline's figures.
     - They give the 1.1 figures, or name release 1.0.
     - integration notes, IR drop description, README
   * - DR-35
     - note
     - The M7 pairs' nominal places lay between tracks, so every pair was
       snapped 24 nm, and the tracks of the two levels line up in x only.
     - The strap phase of 5.744 um puts every pair on a track, and the
       alignment claim names x alone.
     - ``make check-top-floorplan`` (pieces)
   * - DR-36
     - note
     - The scan pins spread over the whole west and east edges, and the hop
       lengths were those of 1.0.
     - The text gives the pins as placed and the 1.1 hops.
     - floorplan description, section Partitions
   * - DR-37
     - note
     - The partition's placement buffers every input port, so a geometry pin
       drives a buffer and not the arrival register alone.
     - Not changed in 1.1. The buffer is the pin's one load, and the top's
       hold at the geometry pins is signed off with it.
     - open item of the README

   * - DR-38
     - serious
     - Revision B, first plan: the testbench and model were revision A's. The
       parity run flips bits 115 and 123 of two triangles (a nonzero
       reserved field), which revision B poisons to the end, and the model
       still expected one poisoned triangle: 84 errors on the revision B RTL.
       The design descriptions listed runs that the bench lacked.
     - The testbench patch of revision B: the model takes the rule, the
       stimulus of every revision A run stays, and ``+test=reserved`` and
       ``+test=idcode`` are added.
     - revision B bench, twelve runs; run record of the revision B bench
   * - DR-39
     - serious
     - Revision B, first plan: the frozen table listed the signal layers that
       the change rewires, and the frozen check holds every layer it names
       unchanged (11 of 16 items failed on M1 to M6).
     - Every metal and via layer is held, with the rerouted nets listed as
       exceptions, so no other wire may move.
     - frozen check of both revision B runs
   * - DR-40
     - moderate
     - Revision B, first plan: the top's goal of rerouted nets held no number,
       so the configuration did not validate.
     - The goal holds the 7 nets of the top's plan.
     - revision B sign-off of ``merida_pxb`` (goals)
   * - DR-41
     - minor
     - Revision B, first plan: the change stages timed without the extracted
       wires, since timing reads them only once written and read back as
       parasitics. The top's stage read -86.8 ps of setup.
     - Both stages write the parasitics and read them back before their
       reports.
     - change stage reports against the sign-off's slack
   * - DR-42
     - minor
     - Revision B: the new gates load the 16 reserved-field flops, which also
       start the partition's longest paths (into the folded parity). The
       flow's own slow-corner figure of those paths fell from 30.1 to 10.2 ps
       (func) and from 25.4 to 3.9 ps (bist).
     - None: the sign-off reads +85.5 ps (func) and +65.7 ps (bist) on the
       revision B layout, against +85.5 and +65.6 ps on revision A. The
       gates come from the nearest groups.
     - revision B sign-off of ``pxb_source`` (slack)

Found sound
-----------

The reviewers also worked the following through and found no fault: the
uncontended rate of one triangle every three cycles, at most one read per
macro port a cycle, the one-cycle lookup bypass, the tag lookup at about
690 ps with the write mask taken from the owner mask, the equal register
depth of every spine path, the commit order on the links, the pin count of
each edge, and the room for hold buffers at the macro pin edges.

A later change to the architecture is reviewed in the same way, and its cases
are added to the table. Revision B's plan (cases DR-38 to DR-42) was read by a
reviewer with no part in it while its first layouts were being built, so
after the change stages had first run and before the whole sign-off runs. That reading also found
sound: the RTL change against the rule in every case of a triangle beat
(second half of a record, while not running, with a kind parity error, kind 3,
configuration and vertex beats with bits in ``[127:112]``), the kind check as
the one cell that computes it with two loads, the IDCODE capture term in every
test access port state, the tie levels of the spare inputs left tied, the
scan and hold paths of the new gates, and a reroute of the 45 listed nets
alone.

The three repairs of release 1.3 (the test access port's asynchronous reset,
the BIST results' crossing as a failed and a passed bit, and ``geo_ready``
cleared from the partition's reset input) were read the same way by a
reviewer with no part in them, after the release build's sign-off. The
reading worked resets at awkward moments, a run finishing or starting near a
core reset (40 reset phases in simulation), ``trst_n`` with and without
``tck``, the release edges, the negedge ``tdo`` register and the ready
handshake around reset entry and exit, and showed no fault, so no case is
added. It did not read the flow and sign-off configurations.
