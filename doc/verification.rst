Merida-PXB own checks
=====================

The sign-off command judges function, logic, timing and layout against the
locked limits. A few properties of this design fall outside it: the scan
chains as they are stitched in the layout, the state of the outputs after a
reset from an unknown start, timing read flat across both levels, the share of
super-low threshold cells, and a record of the drop hot spots. The checks
below cover them, together with the equivalence proofs that run in continuous
integration. Each is a make target, and each fails when it cannot run, so a
missing input, a tool error, an unreadable line or a time-out never counts as
a pass.

The layout checks read the final DEF of each level (``final/`` under the
level's build folder) once the flow writes it, and the placed DEF until then.
Their netlists are written from that DEF by OpenROAD, without tap, filler and
decap cells, so they always match the layout that is checked.

.. list-table:: Checks
   :header-rows: 1

   * - target
     - measures
     - limit
     - input
   * - ``check-scan``
     - every chain shifts a pattern intact, and the chains hold every scan
       flop
     - all 16 chains at both levels
     - netlists of both levels
   * - ``check-xprop``
     - control outputs after ``rst_n`` and ``trst_n`` from an unknown state
     - no unknown value
     - top RTL
   * - ``check-flat-timing``
     - setup and hold slack and clock skew, flat, in every mode at the slow
       and fast corners
     - slack at least 0, skew at most 120 ps
     - netlists and extracted parasitics of both levels
   * - ``check-vt``
     - share of SLVT cells in each level and in the die
     - at most 35%
     - netlists of both levels
   * - ``check-ir``
     - drop map and hot spots of each rail
     - none (a record)
     - the sign-off's drop files of both levels
   * - ``prove-source``, ``prove-top``
     - the final netlist is equal to the RTL, with ``scan_en`` at 0
     - a proof
     - final netlists and RTL

Scan shift
----------

``make check-scan`` (or ``check-scan-source`` and ``check-scan-top``)
simulates each level's netlist with the kit's cell models and the register
files' own models from ``models/``. ``scan_en`` and ``test_mode`` are held
at 1 and ``clk`` runs at the 10 ns shift period. Every other functional input
but ``rst_n`` is left open, so a chain that passes does not depend on them.

Each chain gets its own random pattern, long enough to pass twice the mean
chain length. The testbench finds, for each chain, the delay at which
``scan_out`` repeats ``scan_in``, inverted once for every flop since the
kit's scan flop has only an inverted output. The chain passes when the whole
pattern after that delay matches. The sum of the delays must equal the
number of scan flops in the netlist, which for the top is its own flops and
six times the partition's.

Four-state reset
----------------

``make check-xprop`` simulates the top RTL in four states, with every
register unknown at the start. ``rst_n`` is asserted for 8 ``clk`` cycles, its
minimum length, and ``trst_n`` for 3 ``tck`` cycles, both off the clock edges.
``scan_en`` and ``test_mode`` are 0 and every other input is idle. From the
end of the internal reset (six cycles after ``rst_n`` rises) the following
outputs are sampled in the middle of each of 300 ``clk`` cycles: every
``*_ready``, ``*_valid`` and ``*_perr``, ``err`` and ``scan_out``. ``tdo`` is
sampled at 8 rising edges of ``tck`` after ``trst_n`` rises. One unknown bit
fails the check. ``XPROP_RTL`` replaces the RTL file list.

Flat timing
-----------

``make check-flat-timing`` links the top's netlist with six copies of the
partition's, keeping the hierarchy, reads the top's parasitics and the
partition's once for each instance (``read_spef -path``), and times one mode
a session with the constraint files of the top (``constraints/merida_pxb/``)
at the slow and fast corners. The clocks are propagated, and the constraints
are read as on a built tree, so the port budgets are set against the mean
clock arrival at the registers. Inside each partition the memory collar
select is held as the partition's own mode files hold it. The commands are
OpenROAD's, run by the place-and-route tool in about half a minute a mode.

For each mode it writes the worst setup and hold slack of each corner to
``build/checks/flat_timing/MODE.txt``, with the worst paths beside it. The
clock skew over the hierarchy is the spread of clock arrival over every
register and macro clock pin of both levels, read flat at each corner from
the clock latency report after the derates are removed, with no uncertainty.
It is printed for each clock as ``hierarchy_skew_ps`` with the earliest and
latest arrival, from the rising edge that the registers use. The check fails
on a negative slack, a hierarchy skew beyond 120 ps, or a latency report that
it cannot read.

The worst skew between a launching and a capturing register, as the timing
checks see it (``report_clock_skew``, with the uncertainty, the derates and
the reconvergence credit), is printed too, as ``setup_path_skew_ps`` and
``hold_path_skew_ps``, and is not held to the limit. The enable checks of the
clock gates are left out of it, because a gate stands ahead of its registers
in the tree.

The parasitics are taken from ``final/pxb_source.spef`` and
``final/merida_pxb.spef`` (``FLAT_SOURCE_SPEF``, ``FLAT_TOP_SPEF``). A
parasitics file that names pins or nodes which the netlist lacks fails the
check, which also catches a layout rewritten during the run. Set both empty
to read the netlists without parasitics and with ideal clocks while the
layouts are not routed. Such a run reports its figures and then fails.

Outline and supply-pin pieces
-----------------------------

``make check-top-floorplan`` reads the top's DEF and the partition's abstract
(``checks/top_floorplan.py``). It fails when the die's area or its width over
height lies outside the specification's limits, read from the two levels'
limits files, when the partition's outline exceeds its area limit, when a
partition lies outside the die, when a channel, a die end or an edge strip is
wider than 10 um, or when two partitions of a row do not stand a whole number
of M7 strap pitches apart. For each of the six placements it then counts the
M6 to M7 via arrays of each rail inside each supply-pin piece of the
abstract, and fails on a piece that holds none or two, or on an array that
does not lie whole inside one piece. CI runs it on the top's floorplan, and
``make signoff`` on the final layout.

SLVT share
----------

``make check-vt`` counts the kit's cells by threshold voltage in each level's
netlist, and in the die as the top plus six partitions. Tap, filler and decap
cells are not counted. It fails when any of the three shares of SLVT cells is
above 35%.

Drop maps
---------

``make check-ir`` reads the voltage and current files that the sign-off's
drop check leaves in ``build/signoff/LEVEL/ir/`` and writes, for each level,
a map of each rail (``build/checks/ir/LEVEL_NET_drop.png``) and a table of
the ten worst places at least 10 um apart with their drop
(``LEVEL_hot_spots.rst``), with the largest segment current of each layer.
The map shows the worst drop in each 2 um square, from blue (none) to red
(the rail's worst), and grey where no cell pin lies. The supply is the
nearest corner voltage (0.63, 0.70 or 0.77 V) above every pin, and a drop
beyond 10% of it is taken as a misread and fails. The check has no limit,
since the sign-off judges the drop. It serves the record of hot spots before
and after a grid is reinforced. ``IR_SIGNOFF`` points it at another run's
folder.

Equivalence
-----------

``make prove-source`` and ``make prove-top`` prove the final netlist of each
level, the last that its flow writes, equal to the RTL with the team's
equivalence checker. The reference is written from the RTL by the synthesis
tool. At the top the partition is a black box, compared at its pins. Only the
scan data path is taken off. ``scan_en`` is held at 0, ``scan_out`` is left
out of both sides, and the top's copy of the netlist has each partition's
``scan_in`` wired in the RTL's chain order, so the proof does not cover the
scan wiring (the scan shift simulation does). The job files and the
preparation script are in ``tools/equivalence/``. Only a proof passes, so a
run that ends without an answer, or on its time budget of 30 minutes, fails.
``PROVE_SOURCE_PARAMETERS`` gives the partition's parameters when synthesis
sets any.

Memory BIST on the routed netlists
----------------------------------

``make check-bist-netlist`` runs the testbench's BIST test (``+test=bist``)
on the routed netlists of both levels, with the kit's cell models and the
register files' own models from ``models/``. At the partition level the
partition's netlist stands for all six partitions inside the top RTL, as the
partition's design description sets up its testbench. At the top level the top's netlist runs with
six instances of the partition's netlist. ``BIST_SOURCE_NETLIST`` and
``BIST_TOP_NETLIST`` name the two netlists. They default to the netlists that
the layout checks write from the final DEF, and the flow's own netlists can be
given instead::

   make check-bist-netlist BIST_SOURCE_NETLIST=build/pxb_source/final/pxb_source.v \
     BIST_TOP_NETLIST=build/merida_pxb/final/merida_pxb.v

Both netlists are copied to ``build/checks/bist_netlist/`` before the runs,
without tap, filler and decap cells, so a netlist written again in the
meantime cannot mix two layouts.

Each level is run twice on the unchanged testbench. The stuck bit makes every
vertex register file read bit 0 of word 5 inverted.

.. list-table::
   :header-rows: 1

   * - run
     - stuck bit
     - passes when
   * - clean
     - set by the testbench alone, for its own faulted BIST run
     - the run ends in ``BENCH PASS`` without an error
   * - faulted
     - also set for the first BIST run, which the testbench expects to pass,
       and cleared at its end
     - the testbench reports ``BIST fail 111111, expected 000000`` and the
       run ends in ``BENCH FAIL``

The clean run already shows that every partition's BIST flags the stuck bit,
because the testbench expects all six fail bits in its own faulted run. The
faulted run sets the bit through a wrapper around the testbench
(``checks/bist_netlist_tb.sv``) for the first run only. Set from the start,
it would fail the traffic ahead of that run first, and the BIST result could
fall behind the 25 errors that the testbench prints. The target fails when
either clean run fails or either faulted run does not report the fault, and
also on a missing netlist, a simulator error or a run that takes more than
30 minutes.

The kit's flops start from a random draw (``BIST_SEED``, 1 by default), as
in the sign-off's gate-level runs, and every other register starts at 0,
including the top RTL and the words of the register files. From an unknown
start the partition level fails in its first traffic. In the release 1.1
build's runs the top RTL held ``bist_run`` unknown for the first 100 ``clk``
cycles, until the reset of the test access port had come through its
synchronizers, while the core reset of the partitions ended after 12. The
port's reset is now asserted at once by ``trst_n``, which the testbench holds
low from the start. The partition's own register of
``bist_run`` has no reset, so the BIST engine's ``started`` flag then stays
unknown in the gates, where the RTL reads the unknown start condition as
false.

A run takes 7 to 12 s and the whole check 30 to 40 s, with two simulation
threads. The runs below read the final layouts that the build folder held
before the release layouts, both as the netlists written from their DEF and
as the flow's own final netlists. The check must be run again on the release
layouts. Start draws 2 and 3 gave the same results.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - fault
     - result
     - time
   * - ``pxb_source``
     - from the final DEF
     - no
     - pass
     - 7 s
   * - ``pxb_source``
     - from the final DEF
     - yes
     - fault detected, fail bits 111111
     - 7 s
   * - ``merida_pxb``
     - from the final DEF, with six partitions
     - no
     - pass
     - 7 s
   * - ``merida_pxb``
     - from the final DEF, with six partitions
     - yes
     - fault detected, fail bits 111111
     - 8 s
   * - ``pxb_source``
     - the flow's final netlist
     - no
     - pass
     - 8 s
   * - ``pxb_source``
     - the flow's final netlist
     - yes
     - fault detected, fail bits 111111
     - 8 s
   * - ``merida_pxb``
     - the flow's final netlist, with six partitions
     - no
     - pass
     - 8 s
   * - ``merida_pxb``
     - the flow's final netlist, with six partitions
     - yes
     - fault detected, fail bits 111111
     - 9 s

A copy of the partition's netlist with its ``bist_fail`` output tied low
fails the check at both levels. Its clean runs report ``BIST fail 000000,
expected 111111`` in the testbench's own faulted run, and its faulted runs
miss the fault.

Runs on bad inputs
------------------

Each check was run once on an input that it must reject.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``check-scan-source``
     - copy of the placed partition's netlist with ``SI`` of
       ``u_queues.g_queue[3].u_queue.g_entry[2].stored[114]`` tied to 0
     - fails: chain 14 never shows the pattern within 1541 cycles, the other
       15 hold 762 or 763 flops
   * - ``check-xprop``
     - copy of the RTL with the reset of ``port_valid`` taken out of
       ``pxb_output_stage``
     - fails: ``ras0_valid`` to ``lnk2_valid`` unknown at 5180 ps and
       5920 ps
   * - ``check-flat-timing``
     - placed netlists without parasitics
     - fails: no parasitics, and fast-corner hold of -29.7 ps into the tag
       register files' ``wmask_in`` with ideal clocks
   * - ``check-flat-timing`` (skew)
     - copy of the top's netlist with twelve ``BUFx2_ASAP7_75t_R`` ahead of
       the clock pin of ``u_source0`` (``checks/late_clock.py``), on the
       layouts of the 2:1 outline
     - fails: clock skew over the hierarchy 366.3 ps at SS (arrival 472.8 to
       839.1 ps) and 184.0 ps at FF, and the parasitics do not name the new
       nets
   * - ``check-top-floorplan``
     - the partition's former abstract, each supply strap one pin shape, on
       the layout of the 2:1 outline, and then on the 244.62 um tall layout
     - fails: each of the 240 pin shapes holds 14 via arrays; on the older
       layout also the aspect (1.9656) and the spacing of two columns
       (157.248 um, 14.96 M7 pitches)
   * - ``check-top-floorplan`` (pins)
     - copy of the 1.1 top floorplan's DEF with ``geo0_valid`` moved to the
       south edge
     - fails: ``pin geo0_valid is on the south edge, not the north edge``
   * - ``check-floorplan-source`` (starting utilization)
     - the release 1.0 partition's floorplan DEF, on the 1.1 settings
     - fails: starting utilization 77.00% outside 65.5 to 66.5%
   * - ``check-floorplan-source`` (spine pins)
     - copy of the placed partition's DEF with ``enq[0]`` moved east
     - fails: ``enq[0]`` 71.16 um off the middle, outside the 80 um span
   * - ``check-bumps-top``
     - the release 1.0 bump sources beside the 1.1 floorplan
     - fails: the committed file differs from the floorplan's bump sources
   * - ``check-bist-netlist``
     - copy of the partition's routed netlist with its ``bist_fail`` output
       tied low
     - fails at both levels: the clean runs read ``BIST fail 000000`` where
       all six are expected in the bench's own faulted phase, and the runs
       with the injected fault miss it
   * - ``check-handoff`` (``make check-handoff-bad``)
     - eight inputs made from the hand-off folder: a partition LEF that is not
       the one the top's sign-off read, a LEF without the pin ``err``, the
       supply pieces joined into whole straps, the fast view given as the
       slow one, an M7 shape added to the partition's GDS, a shape on 31/0
       added to the partition's GDS, the shapes of ``AND2x2_ASAP7_75t_L``
       added again in the top's GDS, and an SDC that names ``geo_kparity``
     - every check fails on its input: view digest, link (``err`` missing in
       the LEF), pieces (one whole shape), Liberty (late arrival off by
       168 ps), GDS (layer 70/0 unexpected, layer 31/0 not a layer of the
       kit, ``AND2x2_ASAP7_75t_L`` repeats its shapes), SDC (port not found)
   * - ``check-vt``
     - copy of the partition's netlist with every second cell made SLVT
     - fails: 50.00% in the partition and 45.12% in the die
   * - ``check-ir``
     - no sign-off drop files, then the top's VDD voltage file of the
       sign-off's drop check, on the layouts that ``make signoff`` built from
       commit "Bench: directed cases for the second review's resets, counter
       wrap and parity", lowered by 100 mV
     - fails: no ``NET.voltage.csv``, then drops of 30.1 to 70.6 mV do not
       fit a supply of 0.63 V
   * - ``check-top-drop``
     - the partitions' power doubled (``DROP_SCALE=2``)
     - fails: 3.468% VDD and 3.565% VSS against 2.1%
   * - ``prove-source``
     - copy of the final partition netlist with one AND2x2 made an OR2x2
     - fails: not equivalent (exit 1), after 4 min
   * - ``prove-top``
     - copy of the final top netlist with one AND2x2 made an OR2x2
     - fails: not equivalent (exit 1), after 5 s

Review cases on faulty copies of the RTL
----------------------------------------

The directed bench cases for DR-13 to DR-17 (see the design review) pass on
the RTL. Each was also run on a copy of the RTL with the protection that it
shows taken out, by the sign-off's bench check alone (design and bench) on
the bench of commit "Bench: directed cases for the second review's resets,
counter wrap and parity". Every copy fails.

.. list-table::
   :header-rows: 1

   * - case
     - change in the copy
     - outcome
   * - DR-16
     - ``pxb_packer``: a suspect mirror no longer poisons triangle flits
     - ``+test=parity`` fails: a triangle flit of source 1 leaves clean
       where poison is expected
   * - DR-14
     - ``pxb_vertex_counter``: bit 31 changing from 0 to 1 no longer flushes
     - ``+test=edges`` fails at the directed triangle after the change (a
       triangle where a fill of slot 60 is expected), and both
       ``+test=random`` runs fail
   * - DR-17
     - ``pxb_ingress``: the folded bit of quarters 2 and 3 taken from the
       eight input parity bits
     - ``+test=parity`` fails: the fill with two bad bytes in one quarter
       leaves clean
   * - DR-15
     - ``pxb_ingress``: kind parity and sequence errors no longer poison all
     - ``+test=parity`` fails: clean flits after the kind parity error
   * - DR-15
     - ``pxb_ingress``: a configuration beat that fails parity no longer
       poisons all
     - ``+test=parity`` fails: clean flits after the rejected configuration
       beat
   * - DR-13
     - ``pxb_ingress``: no mirror flush after a core reset
     - ``+test=reset`` fails at the first core reset: a triangle hits a slot
       that no fill wrote after the reset

Results
-------

The last run read the final layouts of both levels of the release 1.3 build
(README, Release 1.3), with the parasitics that their flows extract, and the
drop and power files of both levels' whole sign-off runs, in the same clone,
as the last step of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - check
     - data
     - result
   * - ``check-scan-source``
     - final partition
     - pass, 13,981 flops in 16 chains
   * - ``check-scan-top``
     - final top and partition
     - pass, 87,892 flops in 16 chains
   * - ``check-xprop``
     - RTL
     - pass, control outputs known through 300 clk and 8 tck cycles after
       reset
   * - ``check-flat-timing``
     - final top and partition
     - pass, see below
   * - ``check-vt``
     - final top and partition
     - pass, no SLVT cells (238,691 RVT and 71,158 LVT in the die)
   * - ``check-top-floorplan``
     - final top, partition abstract
     - pass, 505.44 x 252.72 um (aspect 2.0000), channels 8.208 um, 3,960
       supply pieces with one via array each, 1,744 pins on their edges
   * - ``check-bist-netlist``
     - final netlists of both levels
     - pass: BIST passes clean at both levels and reads ``BIST fail 111111``
       with the vertex macro fault
   * - ``check-ir``
     - whole sign-off runs of both levels
     - pass, worst 1.995 mV (partition VDD) and 5.137 mV (top VSS)
   * - ``check-top-drop``
     - final top, the sign-off's powers
     - pass, 1.619% VDD at ``u_source5`` and 1.663% VSS at ``u_source3``
       against 2.1%

The flat timing gave the figures below. The three modes read the same clock
arrivals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` and ``bist``, slow
     - 47.3 ps (the input ``lnk0_credit`` to
       ``u_output_lnk0.credit_return``, against the port's budget)
   * - setup slack, ``shift``, slow
     - 493.9 ps (``u_source5/err`` to ``u_error_status.u_status_sync``'s
       first stage, a ``clk`` to ``tck`` crossing bounded to one ``clk``
       period)
   * - hold slack, fast
     - 11.7 ps (``func``, ``bist``: ``u_output_ras1.port_flit[14]`` to the
       output ``ras1_flit[14]``), 9.8 ps (``shift``: a scan hop inside a
       partition's link order queue)
   * - clock skew over the hierarchy, ``clk``
     - 66.5 ps at SS (487.1 to 553.6 ps), 46.7 ps at FF (278.7 to 325.4 ps)
   * - clock skew over the hierarchy, ``tck``
     - 28.4 ps at SS, 21.9 ps at FF
   * - launch-to-capture skew with uncertainty and derates
     - 97.3 ps (setup), 78.3 ps (hold)

An earlier reading took the layout stages' own constraints hook, whose extra
margins read the partition about 65 ps worse than the sign-off does, and
failed at -65.7 ps. The check reads plainly, as the sign-off does.

Testbench patch
---------------

The testbench and its reference model are locked files, and the project's
patch ``tb/testbench.patch`` changes both. ``make bench-tb`` applies it to
copies under ``build/bench`` for the design descriptions, the sign-off and the
BIST test on the routed netlists. The patch holds revision B's checks (run record
"Revision B testbench": ``+test=reserved``, ``+test=idcode`` and the parity
run's changed expectation) and one directed case for each of the three
repairs of release 1.3 (run record "Three repairs: the directed cases"),
inside the runs that hold their subject, since the sign-off allows twelve
runs: a test access port reset in mid-traffic in ``+test=idcode``,
BIST_STATUS captured around a core reset and a new run in ``+test=bist``,
and ``geo_ready`` in the first cycle of the internal reset in
``+test=reset``. Each of the three runs fails on release 1.2's RTL and passes
on release 1.3's.

Mutant survivors
----------------

A mutant that no bench run catches is answered with a directed case in one of
the existing runs, and the RTL is left as it is. An earlier whole sign-off
run left the eight survivors below, four drawn in ``u_source0`` by the
partition's run and four drawn over the whole top. The release 1.1 runs left
four of them: ``pxb_output_queues`` line 58, ``pxb_packer`` line 138 and
``pxb_ingress`` line 231 in the partition, and ``pxb_tag_lookup`` line 66 at
the top, and the release 1.3 runs left the same four (``pxb_ingress`` line 244
in its RTL). Each case below was run on a copy of the RTL
with its mutant written in by hand, in the named instance only, and fails
there. A line without a run gives the reason why no input sequence at the
top's ports changes an output, or none that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - mutant
     - case, or reason
     - run
   * - ``pxb_output_queues`` line 58, ``!next_order[k][0]`` stuck at 1 in the
       select of queue 5 (``u_source0``)
     - Not observable. It adds the select of queue 5 only when the next link 1
       order entry is 11. That entry was pushed by the same queue write that
       stored the flit now at the head of queues 4 and 5, so the OR into the
       flit register gives the same word. Only a grant with no committed flit
       behind it, which the arbiter never makes, could part the two heads.
     - none
   * - ``pxb_packer`` line 138, ``issue && !triangle`` stuck at 1 in the read
       enable of vertex macro 1 (``u_source0``)
     - Not observable. The extra reads happen only while the packer's step
       is a first half. Once a first half issues, the step is its second half
       until the flit register has taken the word, so macro 1 still holds the
       word of the issue read then.
     - none
   * - ``pxb_triangle_table`` line 192, ``match_next |= ...`` stuck at 0
       (``u_source0``)
     - At the end of each source, 24 triangles in every table entry and
       position, each followed by two records of which the second replaces
       the vertex that the triangle names. The first beat of the second record
       must wait, and with the mutant it replaces quarter 1 of that vertex
       before the packer reads its fill. The statement stands for 24 steps
       of an unrolled OR, and the copy was run with each step held at 0.
     - ``+test=edges``
   * - ``pxb_ingress`` line 231, ``pop`` stuck at 1 in the write enable of
       quarters 2 and 3 (``u_source0``)
     - No case. The extra writes go to quarters 2 and 3 of the word that the
       record's first beat has just written, and the second beat writes them
       again at the same address. No triangle in flight names that word, since
       the first beat passed the hold-back. The only earlier reader is a
       triangle after a sequence error that names vertex n - 128, whose
       quarters 0 and 1 the cut-off beat has already replaced in the unchanged
       design as well, so that poisoned fill has no defined contents. The
       same mutant in the enable of quarters 0 and 1 is caught by four runs.
     - none
   * - ``pxb_bist_engine`` line 153, the value of the ``start`` branch of
       ``started`` inverted (``u_source2``)
     - A start clears ``started`` and every cycle without a start inverts it,
       so ``geo2_ready`` rises every second cycle during and after a run. The
       bench sampled ``geo_ready`` at a few points only, and now checks it low
       in every cycle from 20 cycles after each start to the next core reset.
     - ``+test=bist``
   * - ``pxb_tag_lookup`` line 66, bit 0 of the reset value of ``compare_tag``
       inverted (``u_source1``)
     - Not observable. ``compare_tag`` is loaded at the edge at which
       ``compare_valid`` rises, and the fill mask, the bypass and the tag
       write use it only while ``compare_valid`` (or ``last_valid`` a cycle
       later) is high. Before that only the data pins of the tag macros
       differ, with their write enable low.
     - none
   * - ``pxb_ingress`` line 209, ``is_vertex`` stuck at 1 in
       ``vertex_increment`` (``u_source3``)
     - The sequence error case cuts a record off with a triangle on three
       fresh vertices, and the record must take no number. Every flit after
       the error is now checked in full, poisoned. With the mutant the record
       is counted, and the triangle on the next three vertices reads the wrong
       words.
     - ``+test=parity``
   * - ``pxb_triangle_table`` line 136, ``position_write`` inverted for
       ``position_bad_bits`` (``u_source1``)
     - A byte fault in quarter 0 of a vertex on every partition, not only on
       source 0. Quarter 0 poisons its flits through the position read alone.
     - ``+test=parity``

The conditions that the three lines without a run in ``u_source0`` rest on
(equal heads of the two queues of a link under an order entry of 11, a
second-half step while a first half waits, no triangle in flight on a word
that the extra writes reach) were also checked in every cycle of the ten
runs, on a copy of the RTL with monitors added, and always held.

The mutant checks were run again with the same draw after these cases, on
commit "Bench: cases for the mutants that survived the last whole sign-off".
The partition's catches 28 of 30 mutants and 19 of 20 in control logic, and
its three survivors are the three lines without a run in ``u_source0``. The
top's catches 29 of 30 and 20 of 20, and its one survivor is the reset value
of ``compare_tag``.

The sign-off's gate-level check, run alone with this bench on the layouts of
the last whole runs, passes 20 of 20 at each level (both netlists, three
random starts and all ones).

The cases add 1,932 cycles to ``+test=edges`` and 1,145 to ``+test=parity``,
and the per-cycle ``geo_ready`` check adds none. The ten runs take 10.5 s of
simulation together in the sign-off's bench check, as before.
