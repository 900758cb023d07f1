Both levels: DRC window samples
===============================

The sign-off's drc check runs the kit's deck on a sample of 10 um windows: 36
of the partition's 160 and a fifth of the top's windows. The release layouts
were checked again with other ``--seed`` values, each run with its own
``--out`` (``signoff run signoff/NAME.toml --only drc --seed N``), on the
final GDS of the release build's layouts (the files were byte for byte those
of the release build, by SHA-256). A window is named by the column and row of
its centre on a grid of 16 by 10 over the partition (9.86 x 9.29 um steps),
counted from the south-west corner (lists below).

.. list-table:: Partition, 157.68 x 92.88 um
   :header-rows: 1

   * - run
     - windows
     - markers beyond a stock block's
     - markers of the stock rules, not judged
     - time
   * - whole sign-off of the release build (default draw)
     - 36
     - 0
     - 27,482
     - in the whole run
   * - ``--seed 1``
     - 36
     - 0
     - 27,417
     - 1,341 s
   * - ``--seed 2``
     - 36
     - 0
     - 25,608
     - 1,279 s
   * - ``--seed 3``
     - 36
     - 0
     - 28,929
     - 1,144 s
   * - ``--seed 4``
     - 36
     - 0
     - 28,118
     - 1,132 s

The five draws together covered 102 of the 160 windows, and no draw found a
marker beyond the stock rules, so no fix was needed. The draws overlap, and
58 windows were never checked. The same four seeds were first run on the
partition layout before its leaf clock buffers were moved, with the same
result (0 markers, 97 windows).

At the top the deck's grid is 51 by 26 windows over the die (9.91 x 9.72 um),
and a draw takes 266 of the 1,326.

.. list-table:: Top, 505.44 x 252.72 um, with the partitions' GDS inside
   :header-rows: 1

   * - run
     - windows
     - markers beyond a stock block's
     - markers of the stock rules, not judged
     - time
   * - whole sign-off of the first 1.1 build (default draw)
     - 266
     - 0
     - 448,513
     - in the whole run
   * - ``--seed 1``, first 1.1 build
     - 266
     - 0
     - 444,631
     - 4,481 s
   * - default draw (``--only drc``), release 1.1 layout
     - 266
     - 0
     - 448,505
     - 4,252 s
   * - ``--seed 1``, release 1.1 layout
     - 266
     - 0
     - 444,621
     - 5,436 s

On each layout the two draws together covered 403 of the 1,326 windows,
counted by the window's centre, and no draw found a marker beyond the stock
rules. The release 1.1 layout (M9 pairs over the whole die) was drawn in a
work folder whose top GDS, DEF, netlist and parasitics and partition GDS were
byte for byte those of the release build (``cmp``), three runs of three cores
side by side with the release build; the release build's whole sign-off drew
the default windows again. The lists
of the top's windows are in the runs' ``drc`` folders and are not copied
here. The partition's lists follow.

.. code-block:: text

   whole run  0,2 0,3 0,4 0,5 0,7 1,4 1,6 2,0 2,2 2,5 2,8 3,2 3,3 3,5 4,1 5,0 5,8 6,6
              6,7 7,2 7,7 7,8 8,6 8,8 9,2 9,6 10,2 11,1 11,6 12,2 13,0 14,0 14,6 14,9 15,2 15,6
   seed 1     0,1 0,6 1,3 1,4 1,5 2,1 2,7 3,0 3,5 4,1 4,3 5,2 5,6 5,7 6,0 6,2 6,7 6,8
              6,9 7,7 7,8 9,1 9,2 9,5 9,6 9,7 11,5 12,1 12,2 12,3 13,0 14,1 15,0 15,1 15,3 15,8
   seed 2     0,0 0,1 0,2 0,7 0,9 1,1 1,6 1,8 2,1 2,3 2,7 3,0 4,5 5,0 5,7 6,0 6,3 6,4
              6,6 6,8 7,2 7,8 9,0 9,1 9,4 10,7 11,1 11,2 12,4 13,3 13,6 14,0 14,2 14,8 15,7 15,9
   seed 3     0,5 0,6 0,7 1,3 1,5 1,7 2,6 3,0 3,3 4,5 5,1 5,2 6,1 6,7 7,2 7,6 7,7 8,2
              8,8 9,0 9,5 10,2 10,8 10,9 12,0 12,1 12,2 12,3 12,6 13,0 13,3 14,1 14,2 14,6 15,4 15,7
   seed 4     0,2 0,3 0,6 0,8 1,5 1,7 2,0 2,2 2,4 3,5 5,1 5,8 6,1 7,6 8,1 8,6 8,7 9,1
              9,2 9,3 10,8 11,4 12,1 12,2 12,3 12,6 13,1 13,4 13,8 14,3 15,0 15,1 15,2 15,6 15,7 15,8
