Merida-PXB protocol models
==========================

The mirror protocol and the tag lookup are checked by three Murphi models in
``protocol/``. ``make model`` translates each model with the Rumur model
checker, compiles the verifier with ``cc -O2 -mcx16 -pthread`` and runs it on
one thread. The target fails when a verifier reports an error or runs for more
than five minutes.

Every model uses the smallest sizes at which requests still collide. Vertex
data is the vertex number, so a slot that holds the wrong vertex is seen
directly.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - level
     - contents
   * - ``mirror.m``
     - messages
     - one source with its mirror of the two owners of one far die, the two
       owner queues, the link order FIFO with owner masks, the link output,
       and each owner's cache and two uncached records
   * - ``lookup.m``
     - cycles
     - the tag lookup stage of two owners, the tag macros with read-during-write
       returning the old word, the bypass of the previous cycle's allocation,
       the uncached rule, masked writes, the FIFO to the packer, and the flush
       engine
   * - ``loop.m``
     - cycles
     - the enqueue and grant loop of one source at one output, with the
       arbiter count, the credit counter, the receiver's buffer and the
       credit return

.. list-table:: Model sizes
   :header-rows: 1

   * - quantity
     - design
     - ``mirror.m``
     - ``lookup.m``
     - ``loop.m``
   * - slots per owner
     - 64
     - 1
     - 2
     - none
   * - vertex numbers
     - 2^32
     - 4, with a generation bit
     - 4
     - none
   * - triangle window
     - 128 vertices
     - 2 vertices
     - any vertex
     - none
   * - owners
     - 8
     - 2 (one link)
     - 2 (one macro word)
     - 1
   * - owner queue
     - 6 flits
     - 1 flit
     - none
     - ``QUEUE_DEPTH``
   * - link order FIFO
     - 12 entries
     - 2 entries
     - none
     - none
   * - FIFO to the packer
     - small
     - none
     - 1 vertex
     - none
   * - flush
     - 64 cycles
     - one step
     - 2 cycles and a quiet cycle
     - none
   * - credits
     - 16
     - none
     - none
     - 16

In ``mirror.m`` the counter's top bit is bit 1, so a flush is requested after
every second vertex, as bit 31 does after every 2^31. The window of two
vertices is half the number space, as 128 is at most half of 2^32.

Normal operation
~~~~~~~~~~~~~~~~

In ``mirror.m`` the source takes vertex, triangle, FLUSH and PRESET beats in
any order. A triangle names vertices of the window and goes to any non-empty
set of the two owners. Its three lookups are made at once, and the packer then
writes its flits one at a time as the queues have room. The link pops the
head of each queue named by the head of the order FIFO and delivers the flit
once to the owners of its mask. The outputs and the source interleave
freely.

In ``lookup.m`` one rule is one clock cycle. In each cycle the ingress may
deliver a triangle or a flush request, and the packer may or may not take a
vertex result. A triangle enters the lookup stage as soon as the stage is
free, so lookups run back to back and the bypass is exercised. The packer
stall is the only stall of the lookup, and it may fall before any vertex.

In ``loop.m`` one rule is one clock cycle. The packer may write a flit in
every cycle, and the receiver may free a flit in every cycle. The registers
follow the enqueue and grant loop table of the specification (enqueue pulse
at cycles 1 to 3, grant at cycles 4 to 6, flit at cycles 7 to 11, credit
return at cycles 13 and 14).

Checks
------

.. list-table::
   :header-rows: 1

   * - model
     - check
     - failed on the broken copy
   * - ``mirror.m``
     - every slot or record that a triangle uses holds the vertex that the
       source named
     - uncached rule removed, and top-bit flush removed
   * - ``mirror.m``
     - each owner's triangles arrive in order (one order bit per owner)
     - order bit not advanced
   * - ``mirror.m``
     - a link flit is sent once, with the mask of the queues it was
       written to
     - a flit to both owners given two FIFO entries
   * - ``mirror.m``
     - a second half follows its first half, and nothing else arrives
       between them
     - (not broken separately, holds in every run)
   * - ``mirror.m``
     - the queues and the FIFO always drain again (liveness), and no state is
       stuck
     - the link waits for a second FIFO entry
   * - ``lookup.m``
     - a hit is only made on a slot that the owner holds with that vertex
     - bypass removed, and the quiet cycle after a flush removed
   * - ``lookup.m``
     - the mirror as the next read sees it matches the owners' reference
       in every cycle outside a flush
     - write mask ignored
   * - ``lookup.m``
     - every slot or record that a triangle uses holds its vertex
     - uncached rule removed
   * - ``lookup.m``
     - with the packer idle, a pending lookup or flush moves in every
       cycle
     - flush waits for the triangle behind it
   * - ``loop.m``
     - queue entries equal enqueue pulses in flight, plus the count, plus
       grants in flight
     - one enqueue register skipped
   * - ``loop.m``
     - credits are conserved over the grant, flit, buffer and return
       registers
     - credit return dropped
   * - ``loop.m``
     - the packer only stalls after a grant was lost to a missing credit
     - ``QUEUE_DEPTH`` set to 5
   * - ``loop.m``
     - the loop always drains again (liveness)
     - (not broken separately, holds in every run)

The reference in ``lookup.m`` is what each owner will hold once every flit
sent so far has arrived. It is cleared at the start of every flush, so a
mirror entry that survives a flush is caught. This is stricter than a FLUSH
or PRESET needs and exactly what a flush after a poisoned fill needs.

Results
-------

.. list-table:: ``make model``, one thread
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``mirror.m``
     - 5 743 952
     - 14 722 384
     - 104 s
     - no error
   * - ``lookup.m``
     - 2 255 659
     - 9 451 544
     - 90 s
     - no error
   * - ``loop.m``
     - 236 031
     - 944 124
     - 8 s
     - no error

Each check failed once on a deliberately broken copy of its model, as
listed below. The copies are not kept in the project.

.. list-table:: Broken copies
   :header-rows: 1

   * - copy
     - error reported
     - states
     - time
   * - ``mirror.m``, no uncached rule
     - triangle names the wrong vertex
     - 21 170
     - 0 s
   * - ``mirror.m``, no top-bit flush
     - triangle names the wrong vertex
     - 1 585 937
     - 13 s
   * - ``mirror.m``, order bit not advanced
     - order tag not the next one
     - 191 662
     - 2 s
   * - ``mirror.m``, two FIFO entries for a flit to both owners
     - link carries a flit twice or splits it
     - 90
     - 0 s
   * - ``mirror.m``, link waits for two FIFO entries
     - deadlock
     - 279
     - 0 s
   * - ``lookup.m``, no bypass
     - hit on a slot that holds another vertex
     - 941 612
     - 30 s
   * - ``lookup.m``, no quiet cycle after a flush
     - hit on a slot that the owner may not hold
     - 945 470
     - 31 s
   * - ``lookup.m``, no uncached rule
     - triangle names the wrong vertex
     - 35 606
     - 0 s
   * - ``lookup.m``, write mask ignored
     - mirror matches the owners (invariant)
     - 259
     - 0 s
   * - ``lookup.m``, flush waits for the triangle behind it
     - lookup and flush stopped with the packer idle
     - 122 854
     - 4 s
   * - ``loop.m``, one enqueue register skipped
     - counts match the queue (invariant)
     - 2
     - 0 s
   * - ``loop.m``, credit return dropped
     - no credit lost (invariant)
     - 24 576
     - 0 s
   * - ``loop.m``, ``QUEUE_DEPTH`` 5
     - packer stalled although no grant was lost
     - 63
     - 0 s

What the models leave out
-------------------------

The models were cut until each run took less than five minutes. The cuts are
these:

- ``mirror.m`` holds the two owners of one far die. The local owner on a
  rasterizer port is left out, because its queue behaves as a link queue
  without the order FIFO, and a third owner made the run too long. The queues
  hold one flit and each owner has one slot, so slot conflicts between
  different vertices are all uncached conflicts.
- Order tags are cut to one bit for each owner, which advances with every
  triangle sent to that owner. This finds a lost, repeated or swapped
  triangle, but not the modulo 2^16 compare of the specification.
- ``lookup.m`` knows a vertex by its number only. FLUSH, PRESET and a change
  of the counter's top bit reach the tags as one flush request, and the
  aliasing that the top-bit flush prevents is checked in ``mirror.m``.
- A triangle in ``lookup.m`` goes to owner 0 or to both owners, since owner 1
  alone is the same case with the owners swapped. At most one triangle waits
  behind a flush.
- The enqueue and grant loop is a model of its own (``loop.m``) instead of a
  part of ``lookup.m``, because the product of the two exceeded five
  minutes. The packer writes into the loop at will, and the lookup sees the
  packer only as a FIFO that may not be drained.
- ``loop.m`` has one source at one output, so no other source competes for
  the grant. The throughput bound is checked as "no packer stall unless a
  grant was lost to a missing credit since the loop was last empty".
- No model covers parity, poisoning, BIST, resets other than the start
  state, the vertex buffer hold-back, or the binner.
- The deadlock check of ``lookup.m`` is a progress check (with the packer
  idle, a pending lookup or flush moves in every cycle) in place of a
  liveness property, which took too long to prove.

Decisions
---------

The specification leaves two points of the lookup timing open, and the models
settle them as follows:

- The FIFO from the lookup to the packer may be written in a cycle in which it
  is read while full. Without this, a one-entry FIFO allows a lookup only
  every second cycle and the bypass is never needed.
- The flush engine has a quiet cycle after its last word, in which no lookup
  is made (see the finding below).

Findings
--------

First lookup after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the flush as the specification describes it, ``lookup.m`` fails. The
shortest trace is as follows:

#. Triangle (0, 0, 1) to owner 0 is looked up. Slots 0 and 1 of owner 0 become
   valid.
#. A flush is requested and starts, and word 0 and then word 1 are written
   with zero.
#. A triangle (1, 0, 0) that was held behind the flush enters the lookup stage
   at the end of the cycle that writes word 1.
#. In the next cycle its vertex 1 reads word 1. The macro returns the old,
   valid word because of the write at the same edge, and the bypass does not
   cover flush writes, so owner 0 hits on a slot that the flush should have
   invalidated.

After a FLUSH this only costs a missing fill of a vertex that the owner still
holds. After a flush caused by a poisoned fill, the owner uses a slot that the
corrupt fill may have written, and the triangle flit is not poisoned, because
the flush has cleared the suspect state.

The model keeps one quiet cycle after the last flush word. The specification
should require either this cycle, or that the bypass also replaces the word
with zero when the previous cycle wrote it for the flush. Removing the quiet
cycle makes the check fail again (see the broken copies).

.. list-table:: Directed test, lookup after a flush
   :header-rows: 1

   * - step
     - stimulus
     - expected result
   * - 1
     - default configuration, ``die_id`` 0, vertices 0 to 63 at x = y = 0 on
       geometry port 0
     - no flits
   * - 2
     - triangle (63, 63, 63)
     - on ``ras0``, two fill flits for slot 63, then the triangle flit
   * - 3
     - FLUSH beat, then at once triangle (63, 63, 63), with ``geo0_valid``
       held high so that the triangle waits behind the flush
     - on ``ras0``, two fill flits for slot 63 again, then the triangle flit
   * - 4
     - repeat steps 2 and 3 with vertex 0 in place of 63
     - as in steps 2 and 3, for slot 0

Steps 2 and 3 cover a flush that writes the words upwards, and step 4 one
that writes them downwards. The same test with the fill of step 2 poisoned
(a failed byte in quarter 1) must give a poisoned fill in step 2 and clean
fill flits before the triangle of step 3.

Order tags over a long gap
~~~~~~~~~~~~~~~~~~~~~~~~~~

This point was found while cutting the order tags of ``mirror.m``, not as a
counterexample. The specification compares order tags modulo 2^16 on each
output. When a source sends 2^15 or more triangles to other owners between two
triangles to one output, the later tag leads the earlier one by 2^15 or more,
and it reads as earlier although the order is kept. The testbench should
compare each triangle flit with the source's stream of triangles, in which
the flits of one output must keep their order. The stated compare holds only
while fewer than 2^15 triangles of that source lie between two triangles to
one output.

.. list-table:: Directed test, order tags over a long gap
   :header-rows: 1

   * - step
     - stimulus
     - expected result
   * - 1
     - default configuration, ``die_id`` 0, a triangle with tag 0 covering
       tiles 0 and 1 (owners 0 and 1)
     - one triangle flit with tag 0 on ``ras0`` and on ``ras1``
   * - 2
     - 32 768 triangles with tags 1 to 32 768 in tile 0 only
     - triangle flits on ``ras0`` only, tags in order
   * - 3
     - a triangle with tag 32 769 in tile 1 only
     - its triangle flit on ``ras1``, accepted by the order check and with no
       parity error
