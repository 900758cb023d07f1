Both levels: the release 1.1 outline
====================================

Release 1.0 started the partition at 77.0% utilization, by the floorplan
stage's own figure, against the specification's 66%. Its core had been sized
from the synthesized netlist before the scan swap. The 1.1 outline sizes the
core from the netlist that enters placement, and the top follows from the new
partition (floorplan description, section Outline).

Partition
---------

The floorplan check now reads the starting utilization from the floorplan
stage's DEF and holds it to 65.5 to 66.5%. On the two outlines it printed:

.. code-block:: text

   floorplan check: starting utilization 66.13% (9507.4 um2 of cells, taps, end caps and macros on a 14375.9 um2 core)
   floorplan check: pass

   floorplan check: starting utilization 77.00% (9501.7 um2 of cells, taps, end caps and macros on a 12340.3 um2 core)
   FAIL starting utilization 77.00% outside 65.5 to 66.5%

Global placement kept its target density of 0.72 on the new core, where the
1.0 core made it raise the target to 0.84. Three partition layouts were built
on the way, each to the end of the flow at eight threads. The slack is the
final report of the layout flow, func mode.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, SS
     - hold, FF
   * - release 1.0 (148.392 x 83.16 um core)
     - +58.7 ps at sign-off
     - +9.4 ps at sign-off
   * - 156.6 x 91.8 um core
     - +33.3 ps
     - +8.1 ps
   * - with a fifth M5 pair at the east core edge and the M7 pairs on tracks
     - +16.5 ps
     - +7.7 ps
   * - with the spare cells (run record "Both levels: spare cells")
     - +11.3 ps
     - +6.7 ps

The east-edge pair was added because the core's width is a whole number of
strap pitches, so the pair that would stand on the edge was not drawn and
every row ran 4.3 um past the last pair. In 1.0 such an overhang at a row end
had cost 3.5 mV. The setup slack moved from one layout to the next by more
than these changes would suggest. The worst paths of the three layouts were
not compared.

Spine height
------------

The spine's height was tried at the derived minimum of 55.08 um (204 rows,
edge strips of 5.94 um) and at the 59.4 um of release 1.0 (strips of 3.78
um), on the same partition views, from synthesis to the top's global route.

.. list-table::
   :header-rows: 1

   * - spine
     - setup after the tree
     - setup at global route
     - overflow of the first global route
     - overflow at the end of the stage
   * - 55.08 um
     - -0.8 ps
     - -27.0 ps
     - 32,130 tracks
     - 366 tracks on 350 edges
   * - 59.4 um
     - -12.7 ps
     - -40.7 ps
     - 17,909 tracks
     - 13 tracks on 13 edges

The 55.08 um spine overflowed in the horizontal layers over the crossbar, at
x = 226 to 232 um (congestion report, usage 18 to 20 against a capacity of
15 to 17), so the cut, not the cells, decides the height there. The 55.08 um
run was stopped after its global route. The spine keeps 59.4 um. The 59.4 um
run went on to the end of the flow at +52.0 ps setup (SS) and +6.0 ps hold
(FF), and its detailed route was clean.

Not checked
-----------

The spine heights between the two were not tried, and neither run was taken
to the drop analysis.
