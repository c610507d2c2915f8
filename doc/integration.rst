Integration notes
=================

These notes are for the chip team that places the 16 copies of Lytham-TPK,
one per graphics cluster. The port behaviour is in the interface document
and the build in the specification; what follows is what the cluster
around the block has to provide and what it gets.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/lytham_tpk/views/``. It never rebuilds the layout, and it stops
with an error when there is no routed database yet (run ``make final``
first).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``lytham_tpk.gds``
     - The routed GDS, with the cells merged in
   * - Abstract
     - ``lytham_tpk.lef``
     - Signal pins on M4 to M7, and ``VDD`` and ``VSS`` on the M9 straps
       and the grid's ends at the edges. Every used layer is obstructed
       except over the notch.
   * - Timing models
     - ``lytham_tpk_ss.lib``, ``lytham_tpk_tt.lib``, ``lytham_tpk_ff.lib``
     - One cell ``lytham_tpk`` in the library ``lytham_tpk_ss``,
       ``lytham_tpk_tt`` or ``lytham_tpk_ff``, in ps and fF
   * - Netlist
     - ``lytham_tpk.v``
     - Without fill, tap and decap cells
   * - Parasitics
     - ``lytham_tpk.spef``
     - Extracted from the routed wires with the platform's rules

We extract once and use the same SPEF at every corner, because the ASAP7
platform has a single set of extraction rules.

Each timing model is written in a session of its own with only its
corner's libraries loaded. With several corners in one session, every
model would get the slow clock-to-output, which hides hold misses at the
cluster. The models are in function mode, with the clocks propagated
through the built tree, so the clock-to-output and the setup and hold
arcs include the tree's latency. They are written from a copy of the
constraints without the ``set_driving_cell`` line
(``lytham_tpk_views.sdc`` in the same folder), because a driving cell on
the clock port can be counted into every arc. Path exceptions with ``-to``
or ``-through`` stay out of the models. In our constraints these are the
bounds on the ``ring_clk`` crossings into the core.

The abstract is the full square in size, because the technology LEF has
no overlap layer for an L outline. Its obstructions cover the L only, so
the neighbour's cells and wires can use the notch once the cluster's
placer is told that the notch is free.

The target ends by checking the views in OpenROAD, and fails if a check
fails. The abstract must be readable with the technology LEF, and the
abstract and every timing model must have every port of the routed block
with its direction. The abstract must leave the notch free. The fast
model's clock-to-output must be smaller than the slow one's. On the
current layout, ``core_clk`` to ``blk_valid`` reads 613 ps at SS, 438 ps
at TT and 338 ps at FF, at the first point of each table.

Constraints
-----------

One file, ``constraints/lytham_tpk.sdc``, holds the constraints of every
mode. ``SIGNOFF_MODE`` chooses the mode, either as a Tcl variable or in
the environment, and the file stops with an error for any other value.

.. list-table::
   :header-rows: 1

   * - ``SIGNOFF_MODE``
     - ``core_clk`` period
     - ``scan_en``
   * - ``func`` (the default)
     - 909 ps
     - held at 0
   * - ``shift``
     - 10 ns
     - held at 1

``ring_clk`` runs at 10 ns in both modes. The layout flow reads the same
file with ``TPK_SDC_MODE=layout``, which leaves ``scan_en`` free so that
shift paths get hold repair too. Port budgets count from the mean clock
arrival at the block's registers, which the file takes from the sign-off
command's helper, so that helper must be installed wherever the file is
read.

Placement
---------

The outline is an L. Its notch, the north-east corner of 40% of the width
by 45% of the height, is left to the neighbouring ray-box test unit: the
block has placement and routing blockages on every layer there and no
pins. The block uses M1 to M7 for signals; M8 and M9 carry only its supply
mesh, which the cluster's grid joins from above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - Vertex and triangle streams, scan
     - west
     - M4, M6
   * - ``core_clk``, ``core_rst_n``
     - west, middle
     - M4, M6
   * - Block output
     - south, under the south arm
     - M5, M7
   * - Configuration ring
     - north, west arm
     - M5, M7

Clocks and resets
-----------------

``core_clk`` must be delivered at the middle of the west edge. Port
budgets count from the mean clock arrival at the block's port registers,
so the cluster balances its own flops against that arrival, which the
timing models carry. ``ring_clk`` is asynchronous to ``core_clk``; the only
paths between them are the block's own synchronized crossings.

Both resets are asynchronous at the pins and synchronized inside, so the
cluster may drive them from any clock. Both clocks must run while a reset
is held. Hold ``core_rst_n`` for at least 16 ``core_clk`` cycles and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles. After a core reset the
block raises its readies only once the ring is out of reset and the
configuration has been copied.

Configuration ring
------------------

The 16 copies form one chain: ``ring_out``, ``ring_out_shift`` and
``ring_out_commit`` of one copy drive ``ring_in``, ``ring_in_shift`` and
``ring_in_commit`` of the next. Each copy adds one register of latency.
To configure the chain, shift 16 x 6 bytes, the farthest copy's first,
and then send one commit pulse; commits must be at least two ring cycles
apart. A copy applies a commit at its next leaf boundary after draining,
which stalls its input streams for the time the pipeline takes to empty.

Scan
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. There are
16 chains, ``scan_in[i]`` to ``scan_out[i]``; the ``ring_clk`` flops have a
chain of their own. Chains are built from SDFH flops, whose inverted
output makes each chain invert at every stage, so patterns must be
computed on the stitched netlist.

Power
-----

The block's grid is fed on M9 from above. Static drop is held to 3% of the
supply within the block, which leaves the cluster's own grid its share of
the chip budget. Macro power for the drop analysis is taken as 3 mW per
256x64 macro and 5 mW per 256x128 macro, from the fakeram views, which
are typical-only; figures that rest on them are estimates.
