merida_pxb: hold and setup at the geometry pins
===============================================

After the partition's ingress gained an arrival register at its geometry
pins, the top's only misses were on the paths from the geometry ports into
the partitions, a few ps on both sides. These runs found that the layout
tool's own timing misreads exactly those paths, and closed them on the open
timing engine that the sign-off uses. All runs are on the partition's views
with the row-end straps (commit "Partition: row-end M5 straps beside the
register files").

Cause
-----

Each geometry path is a port, one or two buffers and a 1 to 2 um wire into
the partition pin. Its window is narrow: at SS the top has about 100 ps from
the port's budget to the partition's setup arc, and at FF the partition's
hold arc asks for about 23 ps after the top's mean clock arrival. The routed
repair could not close it, and adding 6 ps of hold margin moved nothing.

The same path read in the layout tool and in OpenSTA, on the same netlist and
parasitics, differs only on the last wire into the partition pin. That net
has 0.21 fF and 110 ohm.

.. code-block:: text

   layout tool  0.85  8.07  22.31  989.37 v input390/Y (BUFx6f_ASAP7_75t_L)
                      8.07  32.56 1021.93 v u_source2/geo_data[67] (pxb_source)
                                   -29.31 slack (VIOLATED)
   OpenSTA      0.85  8.08  22.92  990.50 v input390/Y (BUFx6f_ASAP7_75t_L)
                      8.08   0.09  990.59 v u_source2/geo_data[67] (pxb_source)
                                     2.03 slack (MET)

The error ranges from -2.5 ps to +35 ps with the edge and the pin, so the
repairs added delay cells where hold was already met and refused them where
it was short.

Fix
---

The repairs at the clock tree, the global route and the routed database now
hold the geometry paths untouched. A new stage after the routed repair
(``flow/merida_pxb/ports.tcl``) extracts the layout, reads each geometry
pin's setup slack at SS and hold slack at FF in OpenSTA, one corner a
session, and puts one delay cell ahead of the port buffer of each pin short
of 6 ps of hold. It takes the smallest of HB1 to HB4 that covers the hold
margin while leaving 5 ps of setup. 861 cells went in, and no pin lacked
room. The top's final timing reports now come from OpenSTA too.

.. list-table::
   :header-rows: 1

   * - run
     - reading
     - setup at SS (ps)
     - hold at FF (ps)
   * - routed repair, 3 ps hold margin
     - layout tool
     - -2.2
     - -4.5
   * - routed repair, 5 ps setup and 6 ps hold margin
     - layout tool
     - -1.2
     - -4.5
   * - port step on the layout tool's slack
     - layout tool, then OpenSTA
     - -29.0, then +2.0
     - -7.0, then -3.3
   * - port step on OpenSTA's slack (kept)
     - OpenSTA
     - +12.1
     - +4.2

Setup and hold are the same in ``func`` and ``bist``. ``shift`` reads +188.8
ps setup and +4.2 ps hold. These are the flow's figures, not the
sign-off's.
