Merida-PXB specification
========================

Merida-PXB is the sort-middle primitive distribution crossbar of one die of a
four-die GPU board. Six source partitions (``pxb_source``, instances
``u_source0`` to ``u_source5``) each take one geometry engine's stream, bin
every triangle to the eight screen-tile owners of the board, keep a mirror of
each owner's vertex cache, and queue 136-bit flits for each owner. The top
(``merida_pxb``) joins the six partitions to five outputs through a
credit-based 6x5 crossbar: two local rasterizer ports and three die-to-die
link ports. The block is built in ASAP7 at 1.35 GHz (740.7 ps) as two levels,
the partition hardened once and placed six times, and the top.

The block has two revisions, A and B, and this document describes revision
B. Revision B differs from A in two points. A partition treats a triangle beat
with a non-zero reserved field as a sequence error, and the version field
``[31:28]`` of the IDCODE register reads 2 instead of 1, which is how software
tells the revisions apart. The rules that revision A lacks are marked as
revision B.

The port and register tables, and every rule that the testbench checks, are in
the interface description (doc/interface.rst). This document gives the
behaviour, the pipelines and the derivation of every size and margin.

Normal operation
----------------

Geometry stream
~~~~~~~~~~~~~~~

Each geometry port is a 128-bit valid/ready stream. A beat is transferred in
a cycle in which ``geoN_valid`` and ``geoN_ready`` are both high. Every beat
carries one even parity bit per data byte (``geoN_par[i]`` is the XOR of
``geoN_data[8i+7:8i]``) and one over the kind (``geoN_kpar`` is the XOR of
``geoN_kind``).

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``geoN_kind``
     - beat
     - contents
   * - 0
     - vertex
     - half of a 256-bit vertex record: the first beat holds record bits
       [127:0], the second bits [255:128]
   * - 1
     - triangle
     - ``[31:0]`` vertex 0, ``[63:32]`` vertex 1, ``[95:64]`` vertex 2,
       ``[111:96]`` order tag, ``[127:112]`` reserved (sent as zero, and
       checked in revision B as described below)
   * - 2
     - configuration
     - opcode in ``[3:0]``, operands as in the configuration table
   * - 3
     - reserved
     - never sent; treated as a sequence error

The two beats of a vertex record are consecutive beats of the stream. A
triangle or configuration beat between them is a sequence error, and the
half-received vertex is abandoned and takes no number. Its first beat has
already been written into the buffer word of the vertex 128 numbers back, so
that vertex's quarters 0 and 1 are lost. A beat whose kind fails its parity is
still processed as the kind it carries, and a reserved kind is dropped. Both
poison every later flit, so the receiver never takes a misaligned record as
good.

Revision B: a triangle beat whose reserved field ``[127:112]`` is not zero is
a sequence error. The beat is still processed as a triangle. Every flit of
that triangle and every later flit until ``rst_n`` is poisoned, and the
partition's sticky error bit is set (``err`` and its ERR_STATUS bit), as for a
kind parity error. Configuration and vertex beats are not checked. A reserved
byte that fails its parity while the field is zero is handled as in revision
A, which does not check the value of the field.

In the first beat of a record, bits [31:0] hold the screen x coordinate and
bits [63:32] the y coordinate, both unsigned integers in pixels. The record is
stored as four 64-bit quarters: quarter q is record bits [64q+63:64q], so
quarters 0 and 1 arrive with the first beat and quarters 2 and 3 with the
second.

Vertices are numbered by a 32-bit vertex counter per partition in arrival
order, starting at 0 after reset. A triangle may name only vertices among the
newest 128 received before it, and after a counter preset only vertices
received after that preset. The partition does not check this rule. A
triangle that breaks it leaves the flit contents of every triangle up to the
next flush unspecified, and may set the partition's error bit, but never stops
the partition.

Configuration
~~~~~~~~~~~~~

.. list-table:: Configuration beats
   :header-rows: 1

   * - opcode
     - name
     - operands
     - effect
   * - 1
     - OWNERS
     - ``[11:8]`` tile shift s, ``[111:64]`` tile-to-owner table, entry e in
       bits ``[64+3e+2:64+3e]``
     - sets the tile size to 2^s pixels and the table, for every later
       triangle
   * - 2
     - FLUSH
     - none
     - flushes the mirrors
   * - 3
     - PRESET
     - ``[63:32]`` counter value
     - the next vertex is numbered with this value; flushes the mirrors
   * - other
     - none
     - none
     - ignored

Bits of a configuration beat outside its opcode and operands are ignored.

After reset the tile shift is 4 and table entry e holds owner e mod 8.

A configuration beat takes effect in stream order: every beat before it is
processed with the old setting and every beat after it with the new one. To
do this, the ingress holds a configuration beat until every earlier triangle
has finished in the partition (its last flit written to the owner queues),
then applies it. A configuration beat that fails its byte parity is dropped
and counts as a sequence error.

Binning
~~~~~~~

For each triangle the binner forms the bounding box of its three positions
and converts it to tiles, ``tx = x >> s`` and ``ty = y >> s``. Table entry
``{ty[1:0], tx[1:0]}`` names the owner of tile (tx, ty), so the table repeats
every four tiles in each direction. The columns covered are all four when
``tx_max - tx_min >= 3``, else ``tx_min[1:0]`` to ``tx_max[1:0]`` counted
upwards modulo 4; rows likewise. The owner mask is the OR of the one-hot
owner of every covered (row, column) entry. It always has at least one bit
set.

Owners
~~~~~~

Owners 2d and 2d+1 sit on die d. On the die with ``die_id`` = d, owner 2d is
served by ``ras0`` and owner 2d+1 by ``ras1``. Link k (0 to 2) carries the
owners of die (d + 1 + k) mod 4.

Each owner keeps, for each source, a 64-slot vertex cache and two uncached
records. The partition keeps a mirror of each owner's cache for its own
source: slot ``v[5:0]`` of owner o holds tag ``v[31:6]`` and a valid bit.

Mirror lookup
~~~~~~~~~~~~~

The vertices of a triangle are looked up in order (vertex 0, 1, 2), one per
cycle. For vertex v the lookup reads slot ``v[5:0]`` for all eight owners and
finds, for each owner o of the triangle's owner mask, a hit when the slot is
valid with tag ``v[31:6]``.

A vertex is *uncached* when an earlier vertex of the same triangle has the same
slot with another tag. It is sent as two uncached flits to every owner of the
mask, and its lookup writes nothing.

Otherwise the lookup writes the slot of every owner of the mask with the tag
and the valid bit (a hit is rewritten unchanged), and the vertex is sent as
two fill flits to every owner of the mask that missed. An owner that hit gets
nothing for this vertex. A vertex that repeats an earlier vertex of the same
triangle, and is not uncached, hits at every owner of the mask, because the
earlier lookup has written the slot.

Flits
~~~~~

A flit is 136 bits: header ``[135:128]`` and payload ``[127:0]``.

.. list-table:: Flit formats
   :header-rows: 1

   * - kind ``[135:134]``
     - name
     - header ``[133:128]``
     - payload
   * - 0
     - fill
     - slot ``v[5:0]``
     - first flit record bits [127:0], second flit [255:128]
   * - 1
     - uncached
     - position of the vertex in its triangle (1 or 2)
     - as fill
   * - 2
     - triangle
     - zero
     - ``[5:0]`` slot 0, ``[13:8]`` slot 1, ``[21:16]`` slot 2, ``[24]``,
       ``[25]``, ``[26]`` uncached flags of vertices 0, 1, 2, ``[47:32]``
       order tag, all other bits zero

Vertex 0 is never uncached, so an owner needs at most two uncached records per
source, one for each of positions 1 and 2. An owner writes the two flits of a
fill into the named slot and the two flits of an uncached vertex into the
record of its position. For each vertex k of a triangle flit it uses the
record of position k if flag k is set, else the slot named.

For each triangle the packer writes, in order: for vertex 0, 1 and 2, its
two fill flits (to the owners that missed) or its two uncached flits (to
every owner of the mask); then the triangle flit to every owner of the mask.
A flit is written to a set of owner queues at once, one flit a cycle.

Sideband and parity at the outputs: ``*_par[i]`` is the even parity of flit
byte i (byte 16 is the header), ``*_src`` is the source index, ``lnkN_owner``
the mask of the far die's two owners (bit 0 for owner 2e, bit 1 for 2e+1),
and ``*_spar`` the parity of ``src`` (rasterizer) or of ``src`` and ``owner``
(link).

Order and slots at the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On every output, two properties hold for the flits of each source:

- The order tags of triangle flits increase. Tags are compared modulo 2^16: a
  tag is later than another when it leads it by 1 to 2^15 - 1. A receiver
  that gets no triangle of a source while that source sends 2^15 or more to
  other owners cannot tell the order from the tags alone, so a checker
  compares against the source's own sequence of triangles.
- Each slot, or uncached record, named by a triangle flit holds the vertex
  that the source's triangle named, by the receiver's cache as the flits
  before it have left it.

Flits of one source to one owner leave in the order the packer wrote them.
Flits of different sources interleave freely.

Queues, links and the crossbar
------------------------------

Each partition has eight owner queues of ``QUEUE_DEPTH`` flits (flit and 17
parity bits). For each link there is a link order FIFO with one entry for each
packer flit that went to either owner of the far die, holding the 2-bit owner
mask. When the link is granted it pops the head flit of each queue in that
mask together and sends the flit once, with that mask.

For each flit that it commits, the partition raises a one-cycle enqueue pulse
for the output that will carry it (``enq[0]`` and ``enq[1]`` for the two
rasterizer outputs, ``enq[2+k]`` for link k). A flit to both owners of a far
die raises one pulse.

At the spine centre the arbiter keeps, for each source and output, the number
of flits committed and not yet granted (30 counts). Each cycle, each output
that holds a credit picks one source with a non-zero count by round robin, and
each source that was picked by several outputs accepts the lowest-numbered one
(a separable allocator, one grant per source and cycle). A grant decrements
the count and the output's credit. Round-robin pointers move past a source
only when its grant is accepted.

Every source reaches the crossbar through the same number of registers, so a
grant made in one cycle selects the crossbar input a fixed number of cycles
later, and flits of one source to one output never reorder.

Pipeline and loop lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the packer writes a flit to an owner queue.

.. list-table:: Enqueue and grant loop
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - flit written to the queue (entry valid from the end of cycle 0)
   * - 1
     - ``enq`` high at the partition boundary
   * - 2
     - pulse in the spine column register
   * - 3
     - pulse in the spine centre register, arbiter grants (count or pulse
       non-zero)
   * - 4
     - grant in the centre grant register
   * - 5
     - grant in the column grant register, at the partition's ``grant`` input
   * - 6
     - grant in the partition's input register, queue head popped, entry
       free at the end of the cycle
   * - 7
     - flit at the partition's flit outputs
   * - 8, 9
     - flit in the column register, then in the centre register
   * - 10
     - flit in the output register after the crossbar
   * - 11
     - flit in the edge register, at the output port

An entry is held from the end of cycle 0 to the end of cycle 6, so the loop L
is 6 cycles, and a queue that is written in the same cycle as an entry is
freed may take the write. One owner can be served at one flit a cycle only
when ``QUEUE_DEPTH >= L = 6``. The partition's boundary latencies are the
contract between the two levels: ``enq`` rises one cycle after the queue
write, and a flit leaves two cycles after its grant is seen at the ``grant``
input.

A link order FIFO holds at most one entry for each flit held in its two
queues, so ``2 * QUEUE_DEPTH`` entries never fill. The arbiter's counts are 4
bits wide for the same reason.

Credits
~~~~~~~

Each output has a credit counter loaded with ``CREDITS`` at reset, taken by
each grant and returned by each ``*_credit`` pulse. A receiver returns one
pulse for each flit that it frees from its buffer. The credit round trip,
from a grant decision (cycle 3) to the cycle in which a credit returned for
that flit can be granted again, is 12 cycles: the flit reaches the port in
cycle 11, the receiver pulses ``credit`` in cycle 12 at the earliest, the
pulse passes the edge and centre registers in cycles 13 and 14, and the
counter has it from cycle 15. ``CREDITS`` is 16, the depth of the
receivers' buffers, which covers the round trip with 4 to spare.

Ingress and hold-back
~~~~~~~~~~~~~~~~~~~~~

Each geometry pin drives one flop of an arrival register and nothing else,
which leaves the top the widest timing window at these ports. A three-entry
skid buffer behind it holds the beats that are still in flight when
``geo_ready`` falls, and ``geo_ready`` comes from a register that is high
while at most two entries will be held with the beat in the arrival register. A vertex record is written to the four
vertex macros at address ``n[6:0]``, quarters 0 and 1 with its first beat and
quarters 2 and 3 with its second.

Writing vertex n overwrites vertex n - 128. The ingress holds back a vertex
write while any triangle that is in flight (accepted, and not yet past its
last vertex buffer read in the packer) names a vertex m with n - m >= 128.
The partition tracks the oldest vertex of each triangle in flight for this.

Throughput
~~~~~~~~~~

The triangles in flight, from the ingress to the packer's last read, sit in
an 8-entry table that each stage reads by pointer, so the stages need no
FIFOs of their own. When the table is full, triangle beats wait at the
ingress.

Every stage moves one beat, position read, lookup or flit a cycle. With one
owner and one new vertex a triangle, a triangle needs three beats at the
ingress (two vertex beats and the triangle), three position reads, three
lookups and three flits (two fills and the triangle). Each stage is
decoupled from the next by a small FIFO, so the partition sustains one
triangle every three cycles without contention.

The power-virus workload sends every triangle to all eight owners with every
vertex missing. Each triangle then gives seven flits to each owner, and each
of the five outputs takes one flit a cycle from six sources (a link sends a
flit once for both owners), so the outputs and the spine are saturated at
one triangle per 42 cycles per partition.

Flushes
~~~~~~~

The mirrors are flushed on a FLUSH or PRESET beat, after a core reset, after a
poisoned fill (see parity), and whenever bit 31 of the vertex counter changes.
Flushing at every change of bit 31 makes sure that a cached tag is
invalidated before the counter comes back to the same number: a tag is cached
within 128 vertices of its vertex, and bit 31 changes twice in every 2^32
vertices.

A flush holds ``geo_ready`` low, waits until every earlier triangle has
finished in the partition, and then writes every word of the four tag macros
with zero, one word a cycle (64 cycles). The first lookup after a flush reads
its word no earlier than one cycle after the last flush write, because a read
at the edge of a write returns the old word and the lookup bypass covers
allocations only. The mirror model found this case (a triangle held behind a
flush that looks up the last word cleared).

A flush takes effect at a fixed point of the stream. A FLUSH or PRESET beat
flushes between the beats before and after it. A change of bit 31 flushes
right after the vertex record that caused it, before the next beat is
processed. A core reset flushes before the first beat after it. The flush
that a poisoned fill requests is taken before the first beat that the
ingress has not yet accepted when the request reaches it, so the triangles
accepted in between are not known from the stream alone.

Tag lookup timing
~~~~~~~~~~~~~~~~~

The tag macros are read and written every cycle. A read of a word written at
the same clock edge returns the old word (the macro models say so), so the
lookup compares against the previous cycle's allocation as well: when the
vertex looked up in the previous cycle had the same slot, its written tag
replaces the macro's data for the owners that it wrote. The read (240 ps with
derate), the 27-bit compare for eight owners and the hit select fit in one
cycle, and the write mask comes from the owner mask without waiting for the
compare.

Vertex buffer and tags
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Memories per partition
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - word
   * - ``pxb_vertex_ram``
     - ``fakeregfile_128x64``
     - 4
     - quarter q of vertex n at address ``n[6:0]`` of macro q
   * - ``pxb_tag_ram``
     - ``fakeregfile_64x64``
     - 4
     - macro k, word s: owner 2k in ``[31:0]``, owner 2k+1 in ``[63:32]``; in
       each half ``[25:0]`` tag, ``[26]`` valid, ``[31:27]`` zero

Macro 0 is read only by the read stage and macros 1 to 3 only by the packer,
so each read port makes at most one read a cycle. A vertex is read at the
earliest one cycle after its last write (the triangle beat that names it
follows its second beat), so the read of a word written at the same edge
never occurs in normal operation.

Parity and error handling
-------------------------

Parity covers every byte from the geometry port to the outputs. Bytes that the
partition copies keep their input parity. Bytes that it rewrites get a parity
predicted from the input parity, so a fault in the rewrite shows at the
output.

- Triangle flits: the order tag bytes keep their input parity bits. A slot
  byte's parity is the parity of the index byte that it came from, corrected
  by the two bits that it drops. The header and flag bytes are small and take
  parity from their encoder.
- Fill and uncached flits: the stored data carries no byte parity. Beside the
  vertex macros, 128 x 4 flops hold a folded parity bit for each quarter: the
  XOR of the quarter's 64 data bits, inverted when any of its eight bytes
  failed the ingress check. Two failed bytes therefore cannot cancel. Each
  read of a quarter is checked against its folded bit, and the flit's byte
  parity is generated from the data read.
- Vertex counter: the counter keeps a parity bit, which each increment
  updates with the parity of the carries of a duplicate carry chain, as in
  the parity prediction scheme with duplicated carries of *Self-checking
  carry lookahead adder with parity prediction*, section 2. A counter whose
  parity disagrees is a counter error.

A poisoned flit leaves with its header parity bit ``*_par[16]`` inverted.

.. list-table:: Error classes
   :header-rows: 1

   * - error
     - flits poisoned
     - state
   * - vertex beat byte in quarter q
     - every flit that carries that quarter; for q = 0 every flit of each
       triangle binned from it
     - stored with an inverted folded bit
   * - triangle beat, index byte (bytes 0 to 11)
     - every flit of that triangle
     - mirror suspect
   * - triangle beat, tag or reserved byte (bytes 12 to 15)
     - the triangle flits of that triangle
     - none
   * - fill flit poisoned by any rule
     - that flit
     - mirror suspect
   * - folded parity mismatch on a read
     - as for a byte error of that quarter
     - as above
   * - kind parity, reserved kind, sequence error, configuration parity,
       counter error
     - every later flit
     - poison all, until ``rst_n``
   * - revision B only: triangle beat with a non-zero reserved field
       (a sequence error)
     - every flit of that triangle and every later flit
     - poison all, until ``rst_n``

While the mirror is suspect, every triangle flit is poisoned. Setting it
requests a flush, which runs as any other flush, and the flush clears it. So
a receiver never uses a slot that a corrupt or unknown fill may have written
without a parity error on the triangle that uses it.

Every error also sets the partition's sticky error bit, read through the test
access port and ORed into ``err``. Each output's parity check sets a sticky
bit of its own and raises ``*_perr`` with the flit that fails.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - modes
     - uncertainty (hold, setup)
   * - ``clk``
     - 740.7 ps
     - ``func``, ``bist``
     - 8 ps, 25 ps
   * - ``clk``
     - 10 ns
     - ``shift``
     - 8 ps, 25 ps
   * - ``tck``
     - 40 ns, asynchronous to ``clk``
     - all
     - 8 ps, 25 ps

Every crossing between ``clk`` and ``tck`` passes a two-flop synchronizer
(``pxb_sync``) or is qualified by one. All functional registers outside the
test access port have a synchronous reset and are scan flops. Clock gates are
``pxb_clock_gate`` wrappers on the kit's ICG cell, with the test enable tied
to ``scan_en``. The synchronizers and the test access port are outside the
scan chains.

``func`` holds ``scan_en`` and ``test_mode`` at 0 and the memory collar select
at 0, ``shift`` holds ``scan_en`` and ``test_mode`` at 1, and ``bist`` holds
the collar select at 1.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized by a ``pxb_sync`` and then passes a registered tree,
a register at the spine centre and one for each partition, and the
partition's input register, before it reaches the partition's logic. The
internal reset lasts as long as ``rst_n`` is low and reaches the partition's
logic five cycles after it, or six when the synchronizer resolves late.
``geo_ready`` comes from a register that the partition's reset input clears,
one stage ahead of the logic, so it is low from the first cycle in which the
internal reset has reached the logic. The minimum length of ``rst_n`` is 8
``clk`` cycles: every geometry port is then not ready from the first cycle
after ``rst_n`` rises until the flush that follows the reset has finished,
and an access in that cycle is not accepted. A beat accepted in the cycles
between the fall of ``rst_n`` and the fall of ``geo_ready`` is taken in before
the logic enters reset, and is discarded with everything else in flight, as
the sources are on the same reset.

A core reset alone clears every ``clk`` register, drops every ``ready`` and
``valid``, reloads the credit counters, ignores ``*_credit`` while it lasts,
and flushes the mirrors after it ends (64 cycles with ``geo_ready`` low). It
leaves the test access port alone. Every receiver of the five outputs is on
the same reset and discards the flits that it holds. ``rst_n`` is asserted on
all four dies of the board together, for at least the time the links need to
drain, so that no die keeps a mirror of a cache that another die has lost,
and no owner waits for half of a fill.

Test access port reset
~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` resets the test access port asynchronously. The reset takes effect
as soon as ``trst_n`` falls and needs no ``tck`` edge, and its release passes
two stages of ``tck``. A test access port reset alone leaves traffic
untouched and stops a BIST run in progress.

Memory BIST
~~~~~~~~~~~

Each partition has a BIST engine that runs March C- at speed on its eight
macros, through a collar mux in each wrapper. Setting the run bit through the
test access port starts all six engines, through a synchronizer. The
elements are w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down,
r0 up, on all 64 bits of a word. A read and the write of the same word are
made in the same cycle, and the read returns the old word. The engines sweep
128 addresses, and the 64-word tag macros take part on addresses 0 to 63.

``geo_ready`` falls when a run starts. After the run ends or is stopped, the
partition stays not ready until the next ``rst_n``, since BIST overwrites the
vertex buffer and the tags. Clearing the run bit stops a run. Done and fail
are reported per partition, fail only together with done, and fail is stable
whenever done reads 1. A run stopped before its end leaves done and fail at 0.

A run starts only when the run bit changes from 0 to 1. A new run clears done
and fail when it starts. The run level belongs to the test access port, so
``rst_n`` neither clears it nor starts a run with it. A core reset stops a run
in progress and clears done and fail, and a run bit left at 1 across
``rst_n`` starts nothing. A run is started on an idle block. Flits that are
in the partition when a run starts leave with unspecified contents.

Sizes
-----

.. list-table:: Parameters
   :header-rows: 1

   * - parameter
     - value
     - range
     - reason
   * - ``QUEUE_DEPTH``
     - 7
     - 6 to 7
     - at least the loop L = 6, which cuts the planned range of 2 to 7 to 6
       to 7; 7 comes nearest the planned partition size
   * - ``CREDITS``
     - 16
     - 12 and up
     - receiver depth, at least the 12-cycle credit round trip

The first synthesis at the slow corner gave 32,281 cells for a partition at
depth 6 and 34,288 at depth 7, against the 48,000 estimated. The logic that
the function needs is smaller than the estimate, and no logic is added to
reach a size, so the partition is planned at about 34,000 cells and its
outline follows from that. The top's own logic came to about 12,900 cells
against the 30,000 estimated, for the same reason.
