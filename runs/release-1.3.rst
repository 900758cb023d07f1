Release 1.3: revision B laid out with the three repairs
========================================================

Release 1.3 lays out revision B from its RTL, with the test access port's reset, the BIST status
crossing and ``geo_ready`` in reset repaired (run record "Three repairs: the directed cases"). The
repairs add 48 flops with an asynchronous reset to the test access port (``DFFASRHQNx1``, freed
from the don't-use lists, since the port stays outside the scan chains), six more bits through the
BIST results' synchronizer (twelve flops) and six centre flops, and move one reset connection in each partition, so
the layouts were built again from synthesis rather than changed in metal: the top's spares have no
flop with an asynchronous reset.

First build: the partition's drop
---------------------------------

The first clean-clone ``make signoff`` (at commit "Documents: what the design does where they were
wrong or silent. ...") passed every check of the partition but its drop::

   FAIL  ir           1 of 2 items passed, 3462 s
           fail drop/VSS: 0.307 % (at most 0.3), 2.15 mV at clkbuf_macro_2 (92.772, 54)

The worst VSS nodes were ``clkbuf_macro_2``, the register file clock buffer that drives the clock
pins of one tag register file, and the cells that abutted it, a flop of the triangle table
(``u_table.index[492]``, 92.691 um) and a repair buffer (93.366 um). The tree step centres that
buffer on a VDD strap, as it does the leaf buffers, but only the leaf buffers kept free sites on
each side through the later legalizations, so the repairs packed cells against it. The register
file buffers now get the same padding as the leaf buffers, at the tree step and in the routing and
repair stages. The partition was built again from its tree stage, and its power and drop checks
(``signoff run signoff/pxb_source.toml --only power,ir``) read:

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - with the padding
   * - VDD drop
     - 0.299% (2.09 mV at ``clkbuf_leaf_69_clk``, beside the same spot)
     - 0.285% (1.99 mV at ``clkbuf_0_clk``)
   * - VSS drop
     - 0.307% (2.15 mV at ``clkbuf_macro_2``)
     - 0.274% (1.92 mV at the tag register files)
   * - setup slack, layout tool's reading, bist at SS
     - +12.9 ps
     - +8.6 ps

The top was built again on the partition's new views.

The lock of the reference model
-------------------------------

A whole run of the top on the rebuilt layouts, in the working tree, failed its lock check::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 4 locked files are missing or changed: tb/pxb_ref_pkg.sv

Revision B's change to the reference model had been folded into ``tb/pxb_ref_pkg.sv``, which is
locked with the bench. It went back into the patch, now ``tb/testbench.patch`` for both files, and
``make bench-tb`` applies it to copies of both. The clean clone of the release build had lain
beside, not under, the folder of the locked files, where the sign-off marks the lock check not
applicable, so the release build runs in a clone that has them.

Release build
-------------

The release build ran ``make -j2 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` in a clean clone
of the 1.3 commit, beside the folder of the locked files (README, Release 1.3). Both whole
sign-offs passed, and every own check passed in the same make run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pxb_source``
     - ``merida_pxb``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup slack, SS
     - +73.5 ps (``bist``), +75.6 ps (``func``)
     - +57.1 ps (``lnk0_credit`` into ``u_output_lnk0``)
   * - hold slack, FF
     - +9.8 ps (a scan hop in a link order queue)
     - +3.6 ps (``geo2_data[73]`` into ``u_source2``)
   * - static drop, VDD and VSS
     - 0.285%, 0.274%
     - 0.724%, 0.734%
   * - power at the virus workload
     - 85.51 mW
     - 538.1 mW
   * - placed cells, wire
     - 46,520, 340,548 um
     - 30,729, 482,653 um
   * - coverage, lines and branches
     - 99.6%, 99.6%
     - 99.6%, 95.6%
   * - mutants, all and control
     - 93.3%, 95.0%
     - 96.7%, 100%

Own checks: scan through 16 chains (13,981 and 87,892 flops), four-state reset, flat timing +47.3
ps setup and +11.7 ps hold with 66.5 ps of skew at SS and 46.7 ps at FF, no SLVT, the outline and
3,960 supply-pin pieces, the drop maps, the top's drop by the layout tool's solver (1.619% VDD,
1.663% VSS) and the BIST test on the routed netlists, clean and with the vertex macro fault. The
final DEF and GDS of both levels equal, byte for byte, those of the development build in the
working tree.

Not run for release 1.3: the release runs (``--release``) and extra DRC draws. The DRC windows are
the whole runs' own samples (36 of 160 in the partition, 266 of 1,326 at the top).
