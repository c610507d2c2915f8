Integration notes
=================

These notes are for the chip team that places the 16 copies of Lytham-TPK,
one per graphics cluster. The port behaviour is in the interface document
and the build in the specification; what follows is what the cluster
around the block has to provide and what it gets.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/lytham_tpk/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``lytham_tpk.gds``
   * - Abstract
     - ``lytham_tpk.lef``
   * - Timing models, one per corner (SS, TT, FF)
     - ``lytham_tpk_<corner>.lib``
   * - Netlist
     - ``lytham_tpk.v``
   * - Parasitics
     - ``lytham_tpk.spef``
   * - Constraints, per mode
     - ``constraints/lytham_tpk_func.sdc``, ``constraints/lytham_tpk_shift.sdc``

The timing models are written in a session of their own for each corner,
from constraints without a driving cell on the clock port, so the fast
model carries the fast clock to output.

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
