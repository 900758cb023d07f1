pxb_source: leaf clock buffers on the straps
============================================

The first release 1.1 build failed one item of the partition's whole
sign-off, the static drop on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3620 s
           fail drop/VSS: 0.31543 % (at most 0.3), 2.21 mV at clkbuf_leaf_74_clk (136.566, 48.6)

Every other item of that run passed (27). The worst place was a leaf clock
buffer (``BUFx16f_ASAP7_75t_L``) 0.4 um east of an M5 strap pair, with a hold
buffer abutting it (``hold14190``, 2.02 mV). The rest of the partition read
at most 1.92 mV on VSS, at the tag register files, and 2.05 mV on VDD at the
same leaf. The grid there is regular (M5 pairs at 135.5 and 139.8 um, an M6
VSS strap 0.4 um above the row), so the drop came from the leaf's own
current and its neighbour's on the short rail to the pair.

The clock tree stage now moves every leaf buffer so that it stands centred on
its nearest core VDD strap, beside the VSS strap of the pair, as the register
files' own clock buffers already did, and keeps four free sites on each side
of it. The padding is set again before each later legalization (routing and
the routed repair), since it is not saved with the database.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst place
     - setup SS, hold FF (flow's final report)
   * - leaf buffers where the tree builder put them
     - 0.293% (2.05 mV)
     - 0.315% (2.21 mV)
     - ``clkbuf_leaf_74_clk``
     - +11.3 ps, +6.7 ps
   * - 107 leaf buffers centred on a VDD strap, padded
     - 0.280% (1.96 mV)
     - 0.274% (1.92 mV)
     - the tag register files' pins
     - +30.1 ps, +5.9 ps

The drop figures are the sign-off's (whole run of the first build, and
``--only power,ir`` on the new layout at 85.69 mW). The setup slack moved by
more than the change would suggest, and the paths were not compared.
