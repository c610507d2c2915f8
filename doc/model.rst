Reference model
===============

The reference model in ``model/tpk_model.py`` is a bit-exact transaction
model of Lytham-TPK. It takes the raw beats exactly as the ports carry
them (a 512-bit vertex beat with its 192-bit box, and a 256-bit triangle
beat), pairs leaf *n* of each stream, and returns every block of every
leaf as a Python integer of 1024 bits, with bit 0 the first bit of the
first ``blk_data`` beat. It is written from the interface document
(Lytham-TPK interface) alone and uses only the Python standard library.
Coordinates are handled as binary32 bit patterns and the quantizer works
on exact fractions, so there is no host floating point in any code.

The model contains its own decoder. It turns a block back into triangles
(leaf triangle index, flags and the three vertex codes in winding order)
and rejects any block that breaks the layout, for example a local index
past the vertex count, a record that continues where it cannot, a record
that should continue but does not, or a set bit past the block's size.

Running it
----------

The test cases and the self-tests are run from the top of the
repository.

.. code-block:: sh

   python3 tests/gen_cases.py            # writes every folder under tests/cases and tests/own_cases
   python3 tests/gen_cases.py --check    # fails if a committed folder is out of date
   python3 -m pytest tests/test_model.py

The generator uses fixed seeds, so it writes the same files on every run.
It can also be given case names, and ``--out`` and ``--own-out`` folders
for the held and the own cases. The self-tests
take about ten seconds.

.. list-table:: Main entry points
   :header-rows: 1

   * - Function
     - Use
   * - ``assemble_leaves(vertex_beats, triangle_beats)``
     - leaves from the two streams, with every record and triangle field
   * - ``pack_leaf(leaf, config)``
     - blocks of one leaf, with the codes, canonical slots, strip order and splits behind them
   * - ``pack_stream(vertex_beats, triangle_beats, config)``
     - all blocks of a stream, in output order
   * - ``quantize(x, minimum, reciprocal)``
     - one 16-bit axis code from binary32 bit patterns
   * - ``decode_block(block)``
     - the triangles of one block
   * - ``check_leaf(leaf, config, blocks)``
     - decodes a leaf's blocks and compares them with the leaf

What is checked
---------------

Every block that the generator writes goes through ``check_leaf``. A good
leaf must come back as blocks with its leaf id and the format byte in
force, the last bit set on its final block only, and each valid triangle
exactly once with its flags. Each triangle's codes must be a rotation of
the codes of the records that it names, so equal codes that were merged
compare equal. A malformed leaf must give one error block with the causes
of the interface document. A mismatch stops the generator with a message
that names the case, the leaf and the configuration.

Each case also checks that it contains what it is meant to test. The
workload leaves are all 16 vertices and 12 triangles in one block, and more
than half of them merge a repeated position. The splits case must show
order splits under split depth 0, median splits under the other depths,
the median axis on each of x, y and z, and equal keys at the median. The
dedup case must show writes, merges, signature misses and true collisions
under both seeds. The malformed case must have every cause alone and
several together, and the edges case must have a split that separates
strip neighbours, a one-vertex block, widths of 0, 1, 2, 16 and 17, and
shared vertices that decode to the same position in neighbouring leaves.

.. list-table:: Test cases
   :header-rows: 1

   * - Case
     - Leaves
     - Configurations
     - Blocks, all configurations
     - Leaves split, per configuration
     - Malformed leaves
   * - ``workload``
     - 256
     - 1 (the reset values)
     - 256
     - 0
     - 0
   * - ``splits``
     - 138
     - 8
     - 1602
     - 56 to 67
     - 0
   * - ``dedup``
     - 106
     - 2
     - 212
     - 0
     - 0
   * - ``malformed``
     - 86
     - 2
     - 172
     - 0
     - 30
   * - ``commits``
     - 120
     - 4
     - 561
     - 16 to 25
     - 0
   * - ``edges``
     - 41
     - 2
     - 88
     - 3
     - 0
   * - ``mixed``
     - 300
     - 2
     - 657
     - 26 to 31
     - 13

The folders take about 1.8 MB. No two configurations in the whole set
share format bits 7:2, and only the workload case uses the reset values.

Release 1.1's model and cases are part of the ECO patch
(``eco/eco1.patch``), which ``make eco-source`` applies to a copy under
``build/eco1/src``. There the model gives format bit 2 its meaning
(``FORMAT_NO_MERGE``: every valid record is its own canonical slot, while
the hash table still runs), the generator writes three more folders
(``nomerge``, ``nomerge_workload`` and ``flip``, about 0.8 MB together),
and the five folders whose configuration tags had bit 2 set get tags with
bit 2 at 0. ``make eco-model`` runs the patched self-tests (82) and checks
every patched folder against its generator.

Two facts follow from the interface and shape the cases. First, only a
whole leaf can overflow. Seven triangles with 16 vertices at the widest
width take 109 + 7 × 20 + 15 × 51 = 1014 bits, so every half of a split
leaf fits, and split depths of 1 to 255 all give the same blocks. The
order split is therefore seen only with split depth 0. Second, the
seed decides which codes share an entry, because the hash folds in the
neighbouring code bit where the seed word has a one. The dedup case holds
collision pairs built for each of its two seeds (by inverting the mix), so
each configuration loses some merges that the other keeps.

Decisions
---------

The interface document is silent or unclear at the points below, and the
model takes the reading given here. Each one is also noted in the code.

#. When *x* - *m* overflows binary32, rounding toward zero gives the
   largest finite value, as IEEE 754 does for this rounding direction. The
   edges case has such vertices (a box minimum of -3.4e38 with a reciprocal
   of 2\ :sup:`-126` gives the code 4, where infinity would give 65535).
#. With bit 0 of the format byte set, triangles still come in strip order,
   and only continuation is turned off.
#. With bit 1 of the format byte set, all three width fields of the header
   carry the widest width.
#. A triangle that is not proper can still start a strip, and a proper
   triangle that contains both vertices of its last edge continues it when
   the two differ. The triangle (*a*, *a*, *b*) is followed across (*a*,
   *b*), for example. This is the literal reading of the neighbour rule,
   which asks only that the following triangle be proper.
#. Leaf ids on vertex beats after the first are ignored, and ``vtx_box``
   on those beats is ignored too. The edges case drives other values there.
