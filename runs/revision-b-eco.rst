Revision B: the change in metal on both levels
==============================================

Revision B is made by one stage a level on the final database of release 1.1: ``revb-eco-source``
runs ``eco/pxb_source.tcl`` and ``revb-eco-top`` runs ``eco/merida_pxb.tcl``, each with its own
checkpoint under ``build/revision_b/LEVEL/eco``. The frozen flow rebuilt the 1.1 databases first, and
``make check-eco-base`` found the final database, DEF and GDS of both levels equal to release 1.1's
(``eco/release_1.1.sha256``).

Partition
---------

The script found the kind parity check as the full adder ``_57027_``, whose sum output ``_35534_`` is
high while the check passes and has two loads (the AND4 toward ``u_table.poison_all`` and the AO32
toward ``err``). It took 19 spare gates from four groups and moved both loads to the new net
``kind_and_reserved_good``::

   spare_g036_nand2_1 (NAND2x1_ASAP7_75t_R) at 88.83 83.56 um drives reserved_set_0_1, 9.56 um from its pins
   spare_g036_nand2_0 (NAND2x1_ASAP7_75t_R) at 88.51 83.30 um drives reserved_set_2_3, 6.05 um from its pins
   spare_g036_nor2_0 (NOR2x1_ASAP7_75t_R) at 88.67 84.11 um drives reserved_clear_0_3, 0.68 um from its pins
   spare_g036_ao22_1 (AO22x1_ASAP7_75t_R) at 88.37 83.83 um drives reserved_clear_4_5, 8.64 um from its pins
   spare_g036_ao22_0 (AO22x1_ASAP7_75t_R) at 88.80 82.48 um drives reserved_clear_6_7, 7.45 um from its pins
   spare_g036_ao21_0 (AO21x1_ASAP7_75t_R) at 89.21 82.48 um drives reserved_clear_4_7, 1.30 um from its pins
   spare_g028_nand2_1 (NAND2x1_ASAP7_75t_R) at 89.15 65.20 um drives reserved_set_0_7, 11.44 um from its pins
   spare_g037_nand2_1 (NAND2x1_ASAP7_75t_R) at 105.52 84.38 um drives reserved_set_8_9, 15.55 um from its pins
   spare_g037_nand2_0 (NAND2x1_ASAP7_75t_R) at 105.52 83.83 um drives reserved_set_10_11, 13.90 um from its pins
   spare_g037_nor2_1 (NOR2x1_ASAP7_75t_R) at 104.17 83.56 um drives reserved_clear_8_11, 1.89 um from its pins
   spare_g037_ao22_1 (AO22x1_ASAP7_75t_R) at 105.44 84.64 um drives reserved_clear_12_13, 16.77 um from its pins
   spare_g037_ao22_0 (AO22x1_ASAP7_75t_R) at 105.44 82.22 um drives reserved_clear_14_15, 18.04 um from its pins
   spare_g037_ao21_0 (AO21x1_ASAP7_75t_R) at 105.52 81.41 um drives reserved_clear_12_15, 2.11 um from its pins
   spare_g029_nand2_0 (NAND2x1_ASAP7_75t_R) at 105.52 66.02 um drives reserved_set_8_15, 18.64 um from its pins
   spare_g036_inv_1 (INVx2_ASAP7_75t_R) at 87.26 83.03 um drives head_kind_1, 2.56 um from its pins
   spare_g028_nor2_1 (NOR2x1_ASAP7_75t_R) at 87.75 65.20 um drives head_triangle, 9.11 um from its pins
   spare_g028_ao22_0 (AO22x1_ASAP7_75t_R) at 88.59 65.47 um drives reserved_field_error, 4.13 um from its pins
   spare_g028_inv_0 (INVx2_ASAP7_75t_R) at 88.61 66.56 um drives kind_parity_error, 3.66 um from its pins
   spare_g028_nor2_0 (NOR2x1_ASAP7_75t_R) at 89.48 65.20 um drives kind_and_reserved_good, 3.29 um from its pins

The detailed route left no violation and no wiring fault. Exactly the 45 planned nets differ from the
1.1 DEF, 19 new and 26 rewired, and every component of the DEF is unchanged.

Top
---

The script found the IDCODE capture term as ``_12490_``: bit 28's next-state gate takes it and bit
29's does not, bit 27's takes it and bit 30's does not. It took three gates of ``spare_g030``::

   spare_g030_ao21_0 (AO21x1_ASAP7_75t_R) at 265.30 140.53 um drives idcode_version_29, 5.66 um from its pins
   spare_g030_inv_0 (INVx2_ASAP7_75t_R) at 266.00 141.34 um drives idcode_version_28_n, 4.78 um from its pins
   spare_g030_nor2_0 (NOR2x1_ASAP7_75t_R) at 264.76 141.34 um drives idcode_version_28, 3.01 um from its pins

Exactly the 7 planned nets differ from the 1.1 DEF.

Frozen and goals
----------------

Both whole sign-offs of the release 1.2 build compare the final layout with the release 1.1 DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pxb_source``
     - ``merida_pxb``
   * - frozen items passed
     - 17 of 17
     - 23 of 23
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal: at most the plan)
     - 45 (at most 45)
     - 7 (at most 7)

The partition's frozen table holds every metal and via layer from M1 to M6 and the top's every layer
from M1 to M9, with the planned nets as the only exceptions, so no other wire moved. Base layers,
pins, pin order, outline and ports are unchanged at both levels.

Before and after
----------------

The tables come from ``eco/compare.py`` on the whole sign-off reports of release 1.1 and of the
release 1.2 build.

.. list-table:: pxb_source, release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, func, SS (ps)
     - +85.5
     - +85.5
   * - setup slack, shift, SS (ps)
     - +9,344.8
     - +9,344.8
   * - setup slack, bist, SS (ps)
     - +65.6
     - +65.7
   * - hold slack, func, FF (ps)
     - +9.4
     - +9.4
   * - hold slack, shift, FF (ps)
     - +9.4
     - +9.4
   * - hold slack, bist, FF (ps)
     - +9.4
     - +9.4
   * - clock skew (ps)
     - 29.8
     - 29.8
   * - power (mW)
     - 85.69
     - 85.69
   * - static drop (% of supply)
     - 0.280
     - 0.280
   * - wire length (um)
     - 355,685
     - 355,980
   * - vias
     - 562,576
     - 562,799
   * - placed cells
     - 47,667
     - 47,667
   * - DRC violations
     - 0
     - 0

.. list-table:: merida_pxb, release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, func, SS (ps)
     - +53.1
     - +53.6
   * - setup slack, shift, SS (ps)
     - +270.4
     - +270.4
   * - setup slack, bist, SS (ps)
     - +53.1
     - +53.6
   * - hold slack, func, FF (ps)
     - +5.7
     - +5.1
   * - hold slack, shift, FF (ps)
     - +5.7
     - +5.1
   * - hold slack, bist, FF (ps)
     - +5.7
     - +5.1
   * - clock skew (ps)
     - 26.7
     - 26.7
   * - power (mW)
     - 540.01
     - 540.03
   * - static drop (% of supply)
     - 0.674
     - 0.674
   * - wire length (um)
     - 482,404
     - 482,430
   * - vias
     - 343,308
     - 343,321
   * - placed cells
     - 33,598
     - 33,598
   * - DRC violations
     - 0
     - 0

The top's hold at FF moved from +5.7 ps (``geo0_data[77]`` into ``u_source0``) to +5.1 ps
(``geo3_par[11]`` into ``u_source3``, within 0.2 ps of the worst in release 1.1): the top reads the
partition's revision B views, which were written again from its new parasitics. The top's own setup
rose by 0.5 ps for the same reason. The power and drop figures moved by the new gates' few
microwatts only.

Base hashes, from ``make check-eco-base`` in the release 1.2 build against release 1.1's build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (release 1.1 and the 1.2 build's base, equal)
   * - ``pxb_source.odb``
     - ``c4e711c00c327a9f876ffe3bc4b1b210fc834437a0f8f456a7186d19517d5116``
   * - ``pxb_source.gds``
     - ``22214a3e95ab76fef490d2566a2ba2eb0897e2f76c6d392e406a3bfc64587c19``
   * - ``merida_pxb.odb``
     - ``f203736e3a7db030915c7afaf47537824d200391a32463fc49b89deb59c082e0``
   * - ``merida_pxb.gds``
     - ``12e34dd556b16687909ddb9afbbece93f358f9799a09434182f6c6d8c2fddd3b``

``make check-eco-base`` failed, as it must, on a copy of the hash list with one digit of the
partition's database hash changed. Revision B's GDS of the release 1.2 build equal those of the development build in which the change
was first made (``pxb_source.gds`` ``89ef206a...``, ``merida_pxb.gds`` ``b3a47c07...``).

Changed paths
-------------

The sign-off gives each mode's worst path, and every changed path has at least that slack: in the
partition +85.5 ps (func) and +65.7 ps (bist) of setup and +9.4 ps of hold, against +85.5, +65.6
and +9.4 ps on revision A. The change paths themselves were timed in the layout tool, on the final
database and parasitics of each revision, with the func constraints and the stages' own margins,
which read the partition about 55 ps worse than the sign-off (+30.1 ps where the sign-off reads
+85.5 ps on revision A):

.. list-table::
   :header-rows: 1

   * - path
     - revision A
     - revision B
   * - kind check to ``u_table.poison_all``, setup at SS
     - +166.5 ps
     - +49.3 ps (from ``head[124]`` through the new gates)
   * - kind check to the poison registers, hold at FF
     - +34.6 ps
     - +43.4 ps
   * - reserved-field flops (``head[112]`` to ``head[127]``) into the folded parity, setup at SS
     - +47.1 ps
     - +10.2 ps (``head[120]`` into ``u_folded.folded[131]``)
   * - top: capture of ``u_tap.dr_shift[28]`` and ``[29]``, setup on ``tck``
     - over 38 ns
     - over 38 ns
   * - top: the same, hold at FF
     - not timed
     - +33.5 ps

The reserved-field flops drive the folded parity of the vertex buffer, the partition's longest
paths; the new gates' inputs and their wires to the spare groups, 5 to 18 um away, add load to
them and take 37 ps from those paths in this reading, while the sign-off still finds its worst path
elsewhere (review case DR-42).

What failed on the way
----------------------

- The first frozen table named the signal layers that the change rewires, and the frozen check holds
  what it names unchanged: 5 of 16 items passed, with 43 changes on M1 and V1 and 9 on M6 (DR-39).
  Every layer is now held, with the rerouted nets as the only exceptions.
- The change stages first timed without the extracted wires (the top read -86.8 ps of setup); they
  now write the parasitics and read them back before their reports (DR-41).
- The first search for the kind check looked for a cell fed straight by the three flops. The adder
  takes kind bit 0 through an inverter, so the search now follows buffers and inverters with their
  polarity, and it found that the net is high while the check passes, not on an error. The plan was
  changed to clear the net (an inverter and a NOR2) instead of ORing into it.

DRC beyond the sign-off's windows: run record "Revision B: DRC windows over the changed nets". The
pictures of each level's changed area, with the rerouted nets drawn over the cells' outlines, are
``doc/images/pxb_source_revision_b.png`` and ``doc/images/merida_pxb_revision_b.png``
(``make revb-picture-source revb-picture-top``).
