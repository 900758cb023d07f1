Revision B testbench
====================

Revision B's testbench is revision A's with the patch ``eco/revision_b_tb.patch``, applied to a copy
under ``build/revision_b/tree``. The reference model treats a triangle beat with a nonzero reserved
field as a poison-all error, as it does a kind parity error, and counts such beats for each source.
The bench expects IDCODE ``32'h2A75_0001``. Two runs are added, which gives twelve.

``+test=reserved`` has three phases with a core reset between them. In the first, all six sources
carry random traffic, and once the chosen source has taken 12 triangles it sends a triangle with one
reserved bit set and correct parity. Every flit of that triangle and every later flit of the source
must leave poisoned, with the earlier flits and the other sources unchanged. At seed 1 the beat was
taken with 135 of the source's flits still in flight, and 453 poisoned flits followed it. The second
phase sets bit 123 without a parity update (byte 15 fails its parity), and the third inverts
``geo_par[14]`` on a triangle with a zero field, followed by a FLUSH beat whose bits ``[127:112]`` are
set. Each phase checks ``err`` and reads ERR_STATUS through the test access port, which must set the
partition's bit alone, and ``err`` must fall with the core reset. ``+test=idcode`` reads IDCODE after
the power-on TAP reset, after an IR load of ``0001`` and after a second ``trst_n`` reset, and shifts 8
bits through BYPASS.

The bench checked a poison-all error only on an idle source: every flit after the error had to be
poisoned. A poison-all error in mid-traffic lets the flits of earlier triangles leave clean, so the
patch compares a source's flits with those still expected from triangles taken before the error, and
requires poison once that queue is empty. Every poison-all case of revision A waits for its source
first, so their outcome is unchanged.

Results
-------

Each run with the patched bench on both revisions, in the simulator and in Verilator (the sign-off's
simulator), seed 1 and ``+period_ns=0.7407``. The cycle counts are Verilator's.

.. list-table::
   :header-rows: 1

   * - run
     - revision B
     - revision A
     - cause on revision A
   * - throughput, virus, random (seeds 1 and 2), sparse, conflict, edges
     - pass
     - pass
     -
   * - parity
     - pass, 10,058 cycles
     - FAIL, 42 errors
     - two of its triangles carry a nonzero reserved field (below)
   * - reset
     - pass, 112,584 cycles
     - FAIL, 1 error
     - IDCODE reads ``1a750001``
   * - bist
     - pass, 17,574 cycles
     - FAIL, 2 errors
     - IDCODE reads ``1a750001``
   * - reserved
     - pass, 7,364 cycles
     - FAIL, 468 errors
     - the first two phases leave clean flits, ``err`` low and ERR_STATUS 0; the third passes on both
   * - idcode
     - pass, 8,966 cycles
     - FAIL, 3 errors
     - every IDCODE read

Both new runs fail on revision A and pass on revision B. The twelve runs took 10.7 s together in
Verilator on a quiet machine and 15.4 s on a loaded one, within the bench's 40 s.

Revision A runs whose expectation changes
-----------------------------------------

The model's count of reserved-field beats is printed at the end of every run. It is zero in every
revision A run but parity, which sends three such triangle beats. Their stimulus is unchanged.

.. list-table::
   :header-rows: 1

   * - source
     - beat
     - revision A
     - revision B
   * - 4
     - reserved-byte flip of byte 14 (bit 115)
     - triangle flits of that triangle poisoned
     - every later flit poisoned until the next core reset
   * - 5
     - reserved-byte flip of byte 15 (bit 123)
     - as above
     - as above
   * - 5
     - a vertex's second beat sent as a triangle
     - already poison all
     - unchanged

The reset and bist runs change only through the IDCODE that they read.

Weaknesses
----------

- On revision B, sources 4 and 5 are in poison-all when the parity run reaches its last loop of
  quarter-0 vertex faults, so those two partitions' fault path is only checked as poisoned there. The
  stimulus stays as required. A core reset before that loop would restore the check.
- Revision B cannot tell a corrupted field from a field sent nonzero on purpose. A single-bit data
  error in byte 14 or 15 of a triangle beat now poisons the source until ``rst_n``, where revision A
  poisoned one triangle's triangle flits.
- conflict, edges and parity run a few cycles apart in the two simulators, because tasks that wake on
  the same edge draw from one random generator in a different order. Every run passes in both.

Not run here: mutants, coverage and the gate-level simulation, which the whole sign-off of revision B
runs.
