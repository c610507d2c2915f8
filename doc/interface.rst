Lytham-TPK interface
====================

Lytham-TPK takes BVH leaves on two input streams and returns each leaf as
one or more 128-byte compressed blocks on one output stream. This document
gives everything that can be seen at the ports: the ports, the beat and
block formats, the configuration registers, the packing rules that decide
every output bit, ordering, back-pressure and resets. The reference model
in ``model/`` follows it bit for bit.

Ports
-----

All ports except the clocks and resets are synchronous to the clock named
in the table. Inputs are sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (833 ps) in function (1.1 GHz, 909 ps, in releases 1.0 and 1.1), 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin
   * - ``vtx_valid``
     - in
     - 1
     - core
     - Vertex beat valid
   * - ``vtx_ready``
     - out
     - 1
     - core
     - Vertex beat accepted when both are high
   * - ``vtx_data``
     - in
     - 512
     - core
     - Vertex beat, see `Vertex beat`_
   * - ``vtx_box``
     - in
     - 192
     - core
     - Leaf box header, sampled with the first vertex beat of a leaf
   * - ``tri_valid``
     - in
     - 1
     - core
     - Triangle beat valid
   * - ``tri_ready``
     - out
     - 1
     - core
     - Triangle beat accepted when both are high
   * - ``tri_data``
     - in
     - 256
     - core
     - Triangle beat, see `Triangle beat`_
   * - ``blk_valid``
     - out
     - 1
     - core
     - Block beat valid
   * - ``blk_ready``
     - in
     - 1
     - core
     - Block beat taken when both are high
   * - ``blk_last``
     - out
     - 1
     - core
     - High on the second beat of every block
   * - ``blk_data``
     - out
     - 512
     - core
     - Block beat: bits 511:0 of the block, then bits 1023:512
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous at the pin
   * - ``ring_in``
     - in
     - 8
     - ring
     - Configuration byte in
   * - ``ring_in_shift``
     - in
     - 1
     - ring
     - Shift ``ring_in`` into the byte registers
   * - ``ring_in_commit``
     - in
     - 1
     - ring
     - Copy the byte registers to the shadow
   * - ``ring_out``
     - out
     - 8
     - ring
     - Byte shifted out, to the next block of the ring
   * - ``ring_out_shift``
     - out
     - 1
     - ring
     - ``ring_in_shift`` one register later
   * - ``ring_out_commit``
     - out
     - 1
     - ring
     - ``ring_in_commit`` one register later
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in function
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs (tied low in the RTL, stitched in the layout)

Leaves
------

A leaf has up to 16 vertices and up to 12 triangles. It arrives as one to
four vertex beats and one to four triangle beats, each stream ending the
leaf with its ``last`` bit. The two streams are independent: the producer
must not wait for ``vtx_ready`` before driving ``tri_valid``, or the
reverse. Leaf *n* of the vertex stream is paired with leaf *n* of the
triangle stream. A triangle beat is accepted only after the last vertex
beat of its leaf, so the triangle stream normally runs about one leaf
behind the vertex stream.

Vertex beat
~~~~~~~~~~~

``vtx_data`` holds four vertex records and a leaf trailer. Record *r*
(0 to 3) of beat *b* (0 to 3) of a leaf has the record slot 4 *b* + *r*.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 120 *r* + 31 : 120 *r*
     - x of record *r*, binary32
   * - 120 *r* + 63 : 120 *r* + 32
     - y of record *r*, binary32
   * - 120 *r* + 95 : 120 *r* + 64
     - z of record *r*, binary32
   * - 120 *r* + 119 : 120 *r* + 96
     - global id of record *r*
   * - 483:480
     - record valid, bit *r* for record *r*; a record that is not valid is ignored
   * - 484
     - last beat of the leaf
   * - 511:485
     - leaf id (27 bits)

The leaf id of the first vertex beat names the leaf. ``vtx_box`` is sampled
with the first vertex beat of the leaf and read on no other beat.

.. list-table::
   :header-rows: 1

   * - ``vtx_box`` bits
     - Field
   * - 31:0, 63:32, 95:64
     - box minimum x, y, z, binary32
   * - 127:96, 159:128, 191:160
     - box reciprocal x, y, z, binary32

Triangle beat
~~~~~~~~~~~~~

``tri_data`` holds three triangles. Triangle *t* (0 to 2) of beat *b* has the
leaf triangle index 3 *b* + *t*.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 72 *t* + 23 : 72 *t*
     - global id of vertex a of triangle *t*
   * - 72 *t* + 47 : 72 *t* + 24
     - global id of vertex b
   * - 72 *t* + 71 : 72 *t* + 48
     - global id of vertex c
   * - 218:216
     - triangle valid, bit *t* for triangle *t*
   * - 219
     - last beat of the leaf
   * - 246:220
     - leaf id, which must equal the vertex stream's leaf id
   * - 255:247
     - three flag bits per triangle, bits 249:247 for triangle 0; stored in the block unchanged

Each global id is looked up among the valid records of the leaf. Where two
valid records carry the same id, the lower record slot is taken.

Malformed leaves
~~~~~~~~~~~~~~~~

A leaf that breaks any rule below produces exactly one error block and
nothing else, so the output stays one-to-one with the input leaves. All
causes found are reported together.

.. list-table::
   :header-rows: 1

   * - Cause bit
     - Rule broken
   * - 0
     - more than four vertex beats (beats after the fourth are taken from the port and dropped, and take part in no other check)
   * - 1
     - more than four triangle beats (beats after the fourth are taken from the port and dropped, and take part in no other check)
   * - 2
     - a valid triangle names an id that no valid record of the leaf has
   * - 3
     - a coordinate of a valid record, or a box minimum, is infinite or NaN
   * - 4
     - a box reciprocal is NaN, negative (other than -0 or a negative subnormal) or -infinity
   * - 5
     - a triangle beat's leaf id differs from the vertex stream's
   * - 6
     - the leaf has no valid triangle

A reciprocal of +0, -0, a subnormal of either sign or +infinity is legal
and marks a flat axis, on which every code is 0 (a floor quad at z = 2.0, say, has a zero
z extent and a reciprocal of 0 or infinity).

Quantization
------------

Each valid vertex gets a 48-bit code, 16 bits per axis, with x in bits
15:0, y in 31:16 and z in 47:32. For one axis, with coordinate *x*, box
minimum *m* and reciprocal *r*:

1. Subnormal inputs are taken as zero, and -0 equals +0.
2. If *r* is zero or +infinity, the code is 0.
3. *d* = *x* - *m* in binary32, rounded toward zero. A subnormal *d* is
   taken as zero.
4. If *d* <= 0, the code is 0.
5. *p* = *d* × *r*, exact (the 48-bit product of the significands).
6. The code is floor(*p* + 1/2), or 65535 if that is larger.

Truncating the difference and rounding half up at the integer point make
the code shift-invariant: when neighbouring leaves share one power-of-two
reciprocal and their box minima lie on the grid of that step, a vertex
shared by the two decodes to the same position in both. The producer
must build its boxes that way for crack-free decoding; with other boxes
each leaf is still exact within itself. The decoded position is
*m* + code / *r*.

Vertex dedup
------------

Vertices of a leaf with equal codes are merged, and each valid record gets
a canonical slot. The merge is decided by a hash table whose outcome
depends only on the leaf's records, their codes and the configured seed.
Records are taken in slot order. For the code *c* and the seed *s*:

* *m* = {*s*\ [15:0], *s*\ [31:0]} (48 bits)
* *a* = *c* XOR *m* XOR ((*c* >> 1) AND *m*), with a logical shift
* address = *a*\ [10:0] XOR *a*\ [21:11] XOR *a*\ [32:22] XOR *a*\ [43:33] XOR *a*\ [47:44]
* signature = *a*\ [47:12]

The table starts empty for each leaf. For each valid record in slot order:

* If no earlier record of the leaf wrote the address, the record writes
  (signature, its own slot) there and is its own canonical slot.
* Otherwise, if the stored signature equals the record's and the code of
  the stored slot equals the record's code, the canonical slot is the
  stored slot. If either differs, the record is its own canonical slot and
  writes nothing.

Two different codes can share address and signature (the codes 0 and
0x000000000801 do with seed 0); the code compare keeps them apart. The
mix with *m* is one to one for every seed, and because it folds in the
neighbouring code bit where *m* has a one, the seed changes which codes
share an entry, not only where they land. Two
different codes on one address lose their merge with any later copy of
the second code, which costs compression and never correctness.

From release 1.1, format bit 2 turns merging off. The table is still
probed and written as above, but every valid record is its own canonical
slot, so a leaf with repeated codes keeps each record as a vertex of its
own and may need more blocks (it can split where the merged leaf fits
one block). A decoder or a bring-up test then gets every record back in
its own slot, and a merge fault can be told from a packing fault.
Release 1.0 ignores the bit here and carries it in the header only.

Strip order
-----------

Triangles are renumbered by canonical slot and put into strip order,
which is a permutation of the leaf's valid triangles. A triangle with
three different canonical slots is proper. Triangle *j* is a neighbour of
triangle *i* across the edge {*u*, *w*} when *j* ≠ *i*, *u* ≠ *w*,
triangle *j* is proper and contains both *u* and *w*.

Each triangle (*a*, *b*, *c*) has a last edge. The first triangle of a
strip has the last edge (*b*, *c*). A triangle that continues a strip whose
last edge is (*u*, *w*) has the last edge (*w*, *n*), where *n* is its vertex
other than *u* and *w*.

The walk starts a strip at the lowest unused triangle index. It then takes
the lowest unused neighbour across the current last edge, marks it used
and moves the last edge on, and repeats until no unused neighbour is
left, when it starts a new strip. Every neighbour across an edge is a
candidate, not only the lowest-numbered, so three triangles on one edge
(T0 (a, b, c), T1 (d, a, b), T2 (a, b, e)) give the order 0, 1, 2 when T1's
last edge (a, b) reaches T2.

Blocks
------

Packing
~~~~~~~

A leaf is packed as a subset of its triangles in strip order, at first
all of them at depth 0. A subset whose block would hold more than 1024
bits is split into two halves at depth *d* + 1, each in strip order, and
the left half is packed (and split again if needed) before the right one.
A subset of one triangle always fits.

* At a depth *d* below the configured split depth, the split is a median
  split. The axis is the one with the largest code extent (largest code
  minus smallest code) over the subset's vertices, the lower axis on a
  tie. Each triangle is keyed by the sum of its three codes on that axis.
  The floor(*k*/2) triangles with the smallest keys go left, ties broken
  by strip order, and the rest go right.
* At a depth at or past the split depth, the first floor(*k*/2) triangles
  in strip order go left.

Blocks leave in leaf order, and within a leaf depth first, left before
right.

Block layout
~~~~~~~~~~~~

A block is 1024 bits. Bit 0 is the first bit of ``blk_data`` on the
first beat, and bit 512 the first on the second. Fields are packed from
bit 0 upward, each with its least significant bit first, and unused bits
at the end are 0.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - error: 1 in an error block
   * - 1
     - last block of the leaf
   * - 28:2
     - leaf id
   * - 36:29
     - format byte in force
   * - 41:37
     - vertex count *nv*, 1 to 16
   * - 45:42
     - triangle count *nt*, 1 to 12
   * - 61:46, 77:62, 93:78
     - anchor code x, y, z
   * - 98:94, 103:99, 108:104
     - delta width *wx*, *wy*, *wz*, 0 to 17

An error block has bits 0 and 1 set, the leaf id, the format byte, and
the cause bits of `Malformed leaves`_ in bits 43:37. Its other bits are 0.

**Vertices.** The block's vertices are the canonical slots that its
triangles use. Local index 0 is the anchor, the vertex *a* of the block's
first triangle. The others follow in ascending canonical slot, from local
index 1.

**Triangles.** After the header come *nt* triangle records in strip
order. A triangle continues the one before it in the block when strips
are enabled, it is not the block's first, the last edge (*u*, *w*) of the
one before has *u* ≠ *w*, and it is proper and contains *u* and *w*. Last
edges follow the rule of `Strip order`_, but counted within the block:
a triangle that does not continue is the first of a new strip in the
block, so a split never leaves a reference to a triangle in another block.

.. list-table:: Triangle record
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - leaf triangle index
   * - 6:4
     - flags
   * - 7
     - continues: 1 if the triangle continues the one before
   * - 8, 12:9
     - when it continues: orientation *o*, local index of the new vertex *n*
   * - 11:8, 15:12, 19:16
     - when it does not: local indices of *a*, *b*, *c*

A record is 13 bits when it continues and 20 bits when not. The
orientation is 0 when (*u*, *w*, *n*) is a rotation of the triangle's
(*a*, *b*, *c*) and 1 when (*w*, *u*, *n*) is, so the decoder returns the
triangle with its winding as (*u*, *w*, *n*) or (*w*, *u*, *n*).

**Vertex deltas.** After the triangle records come *nv* - 1 records, for
local indices 1 to *nv* - 1, each with the x, y and z delta from the
anchor in *wx*, *wy* and *wz* bits, two's complement. The width of an axis
is the least *w* for which every delta of the block lies in
[-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1], and 0 when all are 0.

**Size.** A block holds 109 + 13 *nc* + 20 (*nt* - *nc*) + (*nv* - 1)
(*wx* + *wy* + *wz*) bits, with *nc* continuing triangles. It fits when
that is at most 1024.

Configuration
-------------

Each Lytham-TPK holds six configuration bytes. The controller sends them
in the order given below, farthest block first, and then commits.

.. list-table::
   :header-rows: 1

   * - Order sent
     - Register
     - Reset
     - Use
   * - 1 to 4
     - ``seed``, bits 31:24 first
     - 0
     - hash seed
   * - 5
     - ``format``
     - 0x00
     - bit 0: 1 disables strips (no triangle continues); bit 1: 1 gives
       all three axes the widest of the three widths; bit 2: 1 turns
       vertex merging off, so that every valid record is its own
       canonical slot whatever `Vertex dedup`_ finds; bits 7:3 are
       carried in the header only. Release 1.0 carried bit 2 in the
       header only, and with bit 2 at 0 the block behaves as release 1.0.
   * - 6
     - ``depth``
     - 0x04
     - split depth: median splits below this depth, order splits at
       and past it

On each ``ring_in_shift``, ``ring_in`` enters the first byte register,
each byte moves one register on, and the byte pushed out of the sixth
leaves on ``ring_out`` in the next cycle, with ``ring_out_shift``. A
``ring_in_commit`` copies the six registers to the shadow and leaves on
``ring_out_commit`` in the next cycle, so a commit reaches every block of
a chain after all the bytes sent before it. Shift and commit in one cycle
are not allowed; if both come, the commit copies the bytes from before
that shift. Commits must be at least two ring cycles apart.

The core applies a commit at the next leaf boundary. It stops both input
streams after the leaf that the vertex stream is in (``vtx_ready`` and
``tri_ready`` low once the triangle stream has caught up with it), waits
until every leaf inside has left the packer, and then applies the new
bytes to the next leaf. Every leaf is packed with one configuration.
Blocks already packed keep flowing to ``blk_data`` meanwhile. A leaf whose
first vertex beat is accepted 8 or more ``core_clk`` cycles after the
``ring_clk`` edge that samples ``ring_in_commit`` is packed with that
commit or a later one, and a leaf whose first vertex beat came before
that edge with the configuration before it. A commit seen before the
previous one is applied replaces it.

Flow control and ordering
-------------------------

* A beat moves when valid and ready are both high. ``vtx_valid``,
  ``tri_valid`` and ``blk_valid`` must not fall, nor their data change,
  until the beat moves. Ready may fall at any time.
* Without splits, and with at most four probes of a leaf in any bank of
  the dedup, the block takes one leaf of four vertex beats and four
  triangle beats every four cycles, for as long as ``blk_ready`` stays
  high and the output holds no backlog from an earlier stall. A probe is
  one different code in one vertex beat, so a code repeated in *k* beats
  of a leaf counts *k* times, and the bank is bits 2:0 of the code's hash
  address (`Vertex dedup`_). A stream whose leaves each make *P* > 4
  probes in one bank takes *P* cycles a leaf, 16 at most. While a backlog
  drains, the input may run slower.
* Output order is input order, leaf by leaf. Back-pressure on
  ``blk_ready`` stops the input streams once the internal buffers are full
  and never changes the output.
* ``blk_ready`` goes only to registers, so no output depends on it within
  a cycle.
* A triangle beat waits, with ``tri_ready`` low, until the last vertex
  beat of its leaf has been accepted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles; at power-up, until 66 ``core_clk`` cycles
       (55 ns at 833 ps) after ``ring_rst_n`` falls
     - every leaf inside, the output buffer, the configuration in use
     - the ring's bytes, shadow and toggle
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - sets the ring's bytes and shadow to the reset values and clears
       the commit toggle
     - the configuration the core is using, and all core state

Both clocks must run during a reset, and ``core_clk`` whenever a commit
can arrive; a commit made while it stands can be lost. At power-up both
resets are
asserted together from the start, and no flip-flop holds a known value:
the core's reset must then last until the ring's reset has come through
the ring's synchronizer and register (3 ``ring_clk`` cycles) and through
the core's synchronizer of it (about 33 ns in all at 833 ps), which the
power-up minimum covers with a margin of about 1.7. A reset pin is taken through a
synchronizer, so the block enters reset four cycles of its clock after
the pin falls and leaves it four cycles after the pin rises. It behaves
normally until then, except for the ring's commits in the table below. From four ``core_clk`` cycles after ``core_rst_n``
falls, ``vtx_ready``, ``tri_ready`` and ``blk_valid`` are low, and they
stay low after it rises until the core has copied its configuration.
After a core reset the core waits 40 cycles from the end of its own
reset, so that a ring reset whose pin fell before the core's rose has
surely reached it (such resets count as together), and until the ring
is out of reset, whichever is later; it then takes a copy of the shadow,
checks that no commit crossed meanwhile (and copies again if one did),
and only then raises its readies. They rise about 50 ``core_clk`` cycles
after ``core_rst_n`` rises, or at most 3 ``ring_clk`` cycles and 10
``core_clk`` cycles after ``ring_rst_n`` rises if that is later (46
``core_clk`` cycles at 0.833 ns), so within 80 ``core_clk`` cycles after
the later of the two reset pins rises. A
core reset comes back with the shadow's contents: the last commit, or
the reset values if a ring reset has come since that commit. A core and
a ring reset together come back with the reset values. A ring reset
whose pin falls before ``core_rst_n`` rises counts as together, and so
does one whose pin falls up to 5 ``core_clk`` cycles after, at core
periods of 0.80 ns or more. At 0.70 ns to 0.80 ns only the first is sure
to. One whose pin falls later, up to 20 ns
after ``core_rst_n`` rises, may count either way, depending on the
phase of the two clocks, so the outcome is free there. One that falls
later still is a ring reset alone.
Around a ring reset the ring takes or ignores shifts and commits by the
``ring_clk`` edge that samples them, as below. Edge 1 is the first edge
at which the ring's synchronizer takes the pin's new level. A taken
shift or commit acts as in `Configuration`_ and is passed on, while an
ignored one does neither. ``ring_out_shift`` and ``ring_out_commit`` are
low from edge 4 after the fall to edge 4 after the rise.

.. list-table::
   :header-rows: 1

   * - Sampled on
     - ``ring_in_shift``
     - ``ring_in_commit``
   * - edges 1 and 2 after ``ring_rst_n`` falls
     - taken
     - taken
   * - edge 3 after it falls
     - taken
     - ignored
   * - edge 4 after it falls to edge 3 after it rises
     - ignored
     - ignored
   * - edge 4 after it rises, and later
     - taken
     - taken

A commit taken on edge 1 or 2 is applied even though the ring's reset
then clears the shadow. A ring reset alone does not change the
configuration the core uses, and the next commit applies the ring's
bytes.
