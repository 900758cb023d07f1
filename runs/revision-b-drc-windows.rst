Revision B: DRC windows over the changed nets
=============================================

The sign-off's DRC runs the kit's deck on a sample of windows of about 10 um (36 of the partition's
160 windows, 266 of the top's 1,326), and ``--seed`` draws other samples. ``checks/drc_windows.py``
reads each window's clip, which the sign-off keeps in its drc folder, and follows every routed wire
of the rerouted nets in the final DEF every 0.5 um; a net counts as covered when every such point
lies in a checked window. All runs below are on revision B's layouts, whose GDS the release 1.2 build
made again byte for byte.

Top
---

The whole sign-off's own draw (default seed) covers all 7 changed nets wholly, and finds no marker
beyond the stock rules:

.. code-block:: text

   drc windows: 266 windows in 1 runs; 7 of 7 changed nets wholly in checked windows: _12490_ _12516_
   _12518_ spare_g030_low idcode_version_29 idcode_version_28_n idcode_version_28

Partition
---------

The whole run's draw and six more (``signoff run signoff/pxb_source_eco.toml --only drc --seed N``
with N from 1 to 6, each with its own ``--out build/signoff-drc-revb/pxb_source_seedN``) checked 252
windows, 116 of the 160 different ones, and each was clean beyond the stock rules.

.. list-table::
   :header-rows: 1

   * - draws
     - changed nets wholly in checked windows
   * - whole run (default seed)
     - 9 of 45
   * - and seeds 1 and 2
     - 19 of 45
   * - and seed 3
     - 26 of 45
   * - and seeds 4 to 6
     - 27 of 45

Every one of the 19 nets that the change made (its spare gates' outputs) lies wholly in checked
windows, as do the kind check's net, the output of ``head[144]`` and four of the seven tie nets; two
more tie nets lost every load and have no wire left. The 18 nets not wholly covered are long nets that the
change rerouted whole because it added a load to them: the outputs of the 16 reserved-field flops
``head[112]`` to ``head[127]`` (18 to 67% of their wire points in checked windows), the output of
``head[145]`` (87%) and the tie-low net of ``spare_g036`` (87%). Their wires beyond the checked
windows were not checked by the deck; the router's own check found no violation on them.
