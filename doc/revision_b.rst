Revision B in metal (release 1.2)
=================================

This is the plan of release 1.2, which made revision B in metal on release 1.1's layouts. Since
release 1.3 the flow lays out revision B from its RTL, and the change below, its scripts in
``eco/`` and its sign-off configurations (``signoff/*_eco.toml``) are outside the build and CI.
They run, with ``make signoff`` as it was then, at commit "README: the commit of the release 1.2
CI run".

Revision B changes two rules of the design after release 1.1 (revision A). A triangle beat whose
reserved field ``[127:112]`` is not zero becomes a sequence error in ``pxb_source``, and the top's
IDCODE reads ``32'h2A75_0001`` (version 2). The specification and the interface description give
the rules. Both changes are made in metal only, on the spare cells that release 1.1 placed, so the
masks of the base layers stay those of release 1.1.

The frozen design (``rtl/``, ``tb/``, ``constraints/`` and the stage scripts of ``flow/``) stays as
it is, so that the build makes the 1.1 databases again byte for byte (``eco/release_1.1.sha256``
holds their hashes, and ``make check-eco-base`` compares them). The RTL and testbench changes are
the patches ``eco/revision_b_rtl.patch`` and ``eco/revision_b_tb.patch``, which the build applies
to a copy under ``build/revision_b/tree``. The copy is synthesized afresh for the equivalence
checks. The ECO scripts ``eco/pxb_source.tcl`` and ``eco/merida_pxb.tcl`` run on each level's final
database of release 1.1 as a stage of their own (``revb-eco-source``, ``revb-eco-top``), followed by
the usual final, views and GDS stages under ``build/revision_b``.

Partition: reserved field check
-------------------------------

The RTL ORs the new condition into ``sequence_error`` of ``pxb_ingress``. In the released netlist
the kind parity check of the head beat is a single full adder (``FAx1``) fed by ``head.kind`` and
``head.kpar``. Its sum output is high while the check passes and has two loads: the AND4 that leads
to every ``u_table.poison_all`` register and the AO32 that leads to the ``err`` register. A sequence
error and a kind parity error reach the same loads, so the change clears that net for a triangle
with a nonzero reserved field. The script finds the net by query: it follows the outputs of
``u_ingress.head[144]`` to ``head[146]`` through buffers and inverters with their polarity, and
takes the one cell fed by these three alone whose output function, read from the library, is their
even parity.

The new logic takes the complement outputs of the 16 reserved-field flops ``u_ingress.head[112]``
to ``head[127]``:

.. list-table:: Spare gates of the partition
   :header-rows: 1

   * - net
     - function
     - gates
   * - ``reserved_set_*``, ``reserved_clear_*``
     - each half of the field is zero (NAND pairs and a NOR, AND pairs and an AND, then a NAND)
     - 6 NAND2, 2 NOR2, 4 AO22 and 2 AO21 as AND2, with their other inputs left on the tie cell
   * - ``head_kind_1``, ``head_triangle``
     - the head beat is a triangle (kind 1)
     - INV, NOR2
   * - ``reserved_field_error``
     - triangle and nonzero field
     - AO22
   * - ``kind_parity_error``, ``kind_and_reserved_good``
     - the kind check passes and the field error is low
     - INV, NOR2, which take the two loads of the check

The gates come from the nearest groups by distance to the pins that each one joins: four groups
(``spare_g036`` beside the reserved flops, ``spare_g037``, ``spare_g028`` beside the kind check, and
one NAND2 of ``spare_g029``). Each spare's inputs move from its group's tie nets to the logic and its
output gets a new net; no cell is added, removed, resized or moved. The script then destroys the
wires of every touched net, routes them again (incremental global route, then detailed route on M2
to M6) and writes the list of rerouted nets. The plan touches 45 nets: the 19 new nets, the 16
reserved-field outputs, the outputs of ``head[144]`` and ``head[145]``, the kind check, and the seven
tie nets of the groups used.

The path through the new logic runs from a reserved-field flop through five gates to
``poison_all`` and ``err``. Before the change the kind check's paths had 166.5 ps (``poison_all``)
and 176.6 ps (``err``) of setup slack at the slow corner on the release database, and the kind
check's own path gains an inverter and a NOR2.

Top: IDCODE version
-------------------

The IDCODE is a constant in ``pxb_tap``, which synthesis folded into the capture logic of the data
register ``u_tap.dr_shift``. Version 2 needs bit 28 to capture 0 and bit 29 to capture 1 while
IDCODE is the instruction. The script finds the capture term (capture state and the IDCODE
instruction) as the one input net of bit 28's next-state gate that bit 29's gate lacks, leaving out
the register bits themselves, and checks that bit 27 (1 in both revisions) takes it and bit 30 (0 in
both) does not. Bit 29's next state is ORed with the term (an AO21 with both AND inputs on it), and
bit 28's is ANDed with its complement (an INV and a NOR2), from the spine group nearest the test
access port. The test access port runs on ``tck``, whose paths have far more slack than ``clk``'s.

Sign-off
--------

Each level has a configuration of its own (``signoff/pxb_source_eco.toml``,
``signoff/merida_pxb_eco.toml``) with the same locked limits, a ``[frozen]`` table against the
release 1.1 DEF (base layers, pins, pin order, outline and ports kept, and every wire and via on
every layer but those of the planned nets) and goals of no added, removed, resized or moved cell and
at most the planned count of rerouted nets (45 in the partition, 7 at the top).
Equivalence compares the ECO's netlist with revision B synthesized afresh. The top's configuration
takes the partition's revision B GDS, views and sign-off report.
