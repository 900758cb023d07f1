Merida-PXB interface
====================

All ports are synchronous to ``clk`` unless the table says otherwise. A
transfer on a valid/ready port happens in a cycle in which both are high.
``geoN_valid`` may fall in a cycle in which its beat was not taken. Output
ports come from registers.

Top ports (``merida_pxb``)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``geoN_valid`` (N = 0 to 5)
     - in
     - 1
     - north (N = 0 to 2), south (3 to 5)
     - beat valid
   * - ``geoN_ready``
     - out
     - 1
     - as above
     - beat accepted when high with ``geoN_valid``
   * - ``geoN_data``
     - in
     - 128
     - as above
     - beat
   * - ``geoN_par``
     - in
     - 16
     - as above
     - even parity of each byte of ``geoN_data``
   * - ``geoN_kind``
     - in
     - 2
     - as above
     - 0 vertex, 1 triangle, 2 configuration
   * - ``geoN_kpar``
     - in
     - 1
     - as above
     - parity of ``geoN_kind``
   * - ``rasN_valid`` (N = 0, 1)
     - out
     - 1
     - east
     - flit valid
   * - ``rasN_flit``
     - out
     - 136
     - east
     - flit
   * - ``rasN_par``
     - out
     - 17
     - east
     - even parity of each flit byte, bit 16 for the header
   * - ``rasN_src``
     - out
     - 3
     - east
     - source partition of the flit
   * - ``rasN_spar``
     - out
     - 1
     - east
     - parity of ``rasN_src``
   * - ``rasN_perr``
     - out
     - 1
     - east
     - the flit or its sideband failed the output parity check, poisoned
       flits included
   * - ``rasN_credit``
     - in
     - 1
     - east
     - one pulse for each flit that the receiver frees
   * - ``lnkN_valid`` (N = 0 to 2)
     - out
     - 1
     - west
     - flit valid
   * - ``lnkN_flit``, ``lnkN_par``, ``lnkN_src``
     - out
     - 136, 17, 3
     - west
     - as for the rasterizer ports
   * - ``lnkN_owner``
     - out
     - 2
     - west
     - owners of the far die that take the flit (bit 0 owner 2e, bit 1 owner
       2e+1, e = (die_id + 1 + N) mod 4)
   * - ``lnkN_spar``
     - out
     - 1
     - west
     - parity of ``lnkN_src`` and ``lnkN_owner``
   * - ``lnkN_perr``
     - out
     - 1
     - west
     - as for the rasterizer ports
   * - ``lnkN_credit``
     - in
     - 1
     - west
     - as for the rasterizer ports
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, asserted low, asynchronous to ``clk`` (synchronized inside)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - west
     - test access port, on ``tck``; ``tdo`` changes on the falling edge,
       and is 0 while the port's reset lasts
   * - ``trst_n``
     - in
     - 1
     - west
     - test access port reset, asserted low, asynchronous (released on
       ``tck``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - west
     - scan chains
   * - ``die_id``
     - in
     - 2
     - west
     - static strap, the die's number on the board
   * - ``err``
     - out
     - 1
     - west
     - OR of every sticky error bit

Parameters: ``CREDITS`` (16) and ``IDCODE``, the identification code. The
default of ``IDCODE`` is ``32'h2A75_0001``, with 2 (revision B) in the version
field ``[31:28]``. The manufacturer field ``[11:1]`` is set at chip
integration.

Partition ports (``pxb_source``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, asserted low
   * - ``die_id``
     - in
     - 2
     - static strap
   * - ``geo_valid``, ``geo_ready``, ``geo_data``, ``geo_par``, ``geo_kind``,
       ``geo_kpar``
     - in, out, in, in, in, in
     - 1, 1, 128, 16, 2, 1
     - geometry stream, as at the top
   * - ``enq``
     - out
     - 5
     - one-cycle pulse for each committed flit: bit 0 ``ras0``, bit 1
       ``ras1``, bit 2+k link k
   * - ``grant``
     - in
     - 5
     - one-hot grant of one output, at most one bit a cycle
   * - ``flit_valid``
     - out
     - 1
     - flit of a grant, two cycles after the grant
   * - ``flit``, ``flit_par``
     - out
     - 136, 17
     - flit and its byte parity
   * - ``flit_owner``, ``flit_opar``
     - out
     - 2, 1
     - owner mask of a link flit (zero for a rasterizer flit) and its parity
   * - ``bist_run``
     - in
     - 1
     - BIST run level, already in the ``clk`` domain
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - run finished, and a compare failed in it
   * - ``err``
     - out
     - 1
     - sticky error of the partition
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, one segment of each top chain

Parameter: ``QUEUE_DEPTH``.

Test access port registers
--------------------------

The instruction register is 4 bits wide, and Capture-IR loads ``0001``.
Test-Logic-Reset, entered by ``trst_n`` or by five ``tck`` cycles with ``tms``
high, loads IDCODE into the instruction register and clears the BIST run bit.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - bits
   * - IDCODE
     - ``0001``
     - identification code, the value of ``IDCODE``
     - 32
   * - BIST_CTRL
     - ``0100``
     - run bit; 1 starts a run on all partitions, 0 stops it
     - 1
   * - BIST_STATUS
     - ``0101``
     - ``[5:0]`` done, ``[11:6]`` fail, one bit per partition
     - 12
   * - ERR_STATUS
     - ``0110``
     - ``[5:0]`` partition errors, ``[10:6]`` output errors (``ras0``,
       ``ras1``, ``lnk0`` to ``lnk2``)
     - 11
   * - BYPASS
     - ``1111`` and every other code
     - bypass
     - 1

BIST_CTRL captures the current run bit in Capture-DR and takes the shifted
bit at the rising edge of ``tck`` that leaves Update-DR. Status registers
capture in Capture-DR and ignore Update-DR. A fail bit reads 1 only
with its done bit.

Colliding requests
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - requests
     - resource
     - outcome
   * - lookup tag write and mirror flush
     - tag macros
     - They never overlap. A flush holds ``geo_ready`` low and waits until
       every earlier triangle has finished in the partition before its 64
       zero writes start, and no lookup runs during them. Every triangle
       before the flush point is looked up in the old mirror and every
       triangle after it in the flushed mirror.
   * - flush requested by a poisoned fill and triangles already accepted
     - tag macros, mirror suspect state
     - The triangles accepted before the request reaches the ingress finish
       first, and every triangle flit that the packer writes while the mirror
       is suspect is poisoned. How many triangles fall in this window depends
       on timing.
   * - vertex write and read of the same vertex buffer word
     - vertex macros
     - The write of vertex n is held back while any triangle in flight names
       a vertex m with n - m >= 128, so a vertex that is still to be read is
       never overwritten. A read of a word that is written in the same cycle
       returns the old word.
   * - tag read and tag write of the same word in one cycle
     - tag macros
     - The macro returns the old word. When the vertex looked up in the
       previous cycle had the same slot, the lookup takes that vertex's
       written tag instead, for the owners that it wrote, so every lookup sees
       every earlier write. An uncached vertex writes nothing and is not
       bypassed.
   * - credit pulse and grant for one output in one cycle
     - credit counter
     - Both apply, so the counter adds the credit and takes the grant. A grant
       needs a credit already in the counter. A pulse at the ``*_credit``
       port in cycle c can be spent by a grant in cycle c + 3 at the
       earliest.
   * - enqueue pulse and grant for one count in one cycle
     - arbiter count (source, output)
     - Both apply and the count is unchanged. A pulse that reaches the centre
       register can be granted in the same cycle, even when the count is
       zero.
   * - configuration beat and triangles in flight
     - tile shift, owner table, mirrors, vertex counter
     - The configuration beat waits until every earlier triangle has written
       its last flit to the owner queues, then takes effect. Every beat before
       it uses the old setting and every beat after it the new one.
   * - BIST run and traffic
     - all eight macros, ``geo_ready``
     - ``geo_ready`` falls when a run starts. After the run ends or is
       stopped, the partition stays not ready until the next ``rst_n``.
   * - run bit set and end of ``rst_n``
     - BIST engines
     - A run bit that rises more than two ``clk`` cycles before ``rst_n``
       rises starts no run, and one that rises more than two ``clk`` cycles
       after it starts one. In between, either may happen.
   * - two outputs picking the same source in one cycle
     - the source's single grant
     - The source accepts the lowest-numbered output (the bit order of
       ``grant``: ``ras0``, ``ras1``, ``lnk0``, ``lnk1``, ``lnk2``). The other
       outputs make no grant in that cycle, and their round-robin pointers
       do not move past the source.
   * - queue write and release of an entry in one cycle
     - owner queue
     - Allowed. A queue that is full at the start of the cycle takes the
       write into the entry freed in that cycle.
   * - flits of different sources at one output
     - output port
     - Order free. Flits of one source to one owner leave in the order that
       the packer wrote them.

Resets
------

The two resets belong to different clock domains and can be asserted
independently.

.. list-table::
   :header-rows: 1
   :widths: 12 16 42 30

   * - reset
     - minimum length
     - effect when asserted alone
     - first cycle after it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every ``clk`` register, drops every ``ready`` and ``valid``,
       reloads each credit counter with ``CREDITS`` and ignores ``*_credit``
       pulses while it lasts. The internal reset lasts while ``rst_n`` is
       low and reaches the partitions five or six cycles after it
       (synchronizer and reset tree), and every ``geoN_ready`` is low from
       the first cycle in which it has reached the partition. The mirrors
       are flushed when it ends. The test access port is not touched.
     - ``geo_ready`` stays low through the internal reset and the 64-cycle
       flush, and the first beat is accepted in the first cycle in which it
       is high. Outputs send no flit before a new beat has been accepted.
       Test access port transfers are accepted in every cycle.
   * - ``trst_n``
     - 10 ns
     - Puts the test access port in Test-Logic-Reset as soon as it falls,
       with or without ``tck``, so a BIST run in progress stops. Traffic is
       not touched.
     - The port stays in Test-Logic-Reset for the first two rising edges of
       ``tck`` after ``trst_n`` rises, or three when ``trst_n`` rises close
       to an edge, so ``tms`` must be high at the first three. IDCODE is the
       current instruction, so a data register scan reads the
       identification code. Geometry beats and credits are accepted as
       before, unless a BIST run had started, in which case ``geo_ready``
       stays low until the next ``rst_n``.

Every receiver of the five outputs is reset by the same ``rst_n`` and
discards the flits that it holds, and it returns no credit for them.

``rst_n`` is asserted on all four dies of the board together, and for at
least the time that the links need to drain. A die reset alone would leave
the other dies' mirrors naming vertices that its owners have lost, and a reset
between the two flits of a fill would leave the owner out of step.
