Integration notes
=================

These notes are for the chip team that places the 16 copies of Lytham-TPK,
one per graphics cluster. The port behaviour is in the interface document
and the build in the specification; what follows is what the cluster
around the block has to provide and what it gets.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/lytham_tpk/views/``. It never rebuilds the layout. It needs the
routed database and the final GDS (``make final``) and the parasitics of a
sign-off run on the same layout, which ``make signoff`` leaves in
``build/signoff/lytham_tpk/parasitics/``. ``VIEWS_SPEF`` names another
parasitics folder, with ``SS.spef``, ``TT.spef`` and ``FF.spef`` in it.
The target stops with an error when any of these is missing. Every view
follows the database, so the outline, the notch and the figures below
change with the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``lytham_tpk.gds``
     - The final GDS that sign-off reads, with the cells merged in
   * - Abstract
     - ``lytham_tpk.lef``
     - Signal pins on the layers they have in the layout, ``VDD`` and
       ``VSS`` with every M8 and M9 strap and the grid's ends at the
       edges, and obstructions on M1 to M7 over the L
   * - Netlists
     - ``lytham_tpk.v``, ``lytham_tpk_physical.v``
     - The first without fill, tap and decap cells, the second with every
       cell and its supply pins
   * - Parasitics
     - ``lytham_tpk_ss.spef``, ``lytham_tpk_tt.spef``, ``lytham_tpk_ff.spef``
     - The sign-off run's extraction, one file a corner
   * - Constraints
     - ``lytham_tpk_func_ss.sdc``, ``lytham_tpk_shift_ss.sdc`` and so on
     - One file per mode and corner, in ps and fF
   * - Timing models
     - ``lytham_tpk_ss.lib``, ``lytham_tpk_tt.lib``, ``lytham_tpk_ff.lib``
     - One cell ``lytham_tpk`` in the library ``lytham_tpk_ss``,
       ``lytham_tpk_tt`` or ``lytham_tpk_ff``, in ps and fF
   * - Model constraints
     - ``lytham_tpk_model_ss.sdc`` and so on
     - The constraints each model was written from

The abstract is a block of the die's full size, because the technology LEF
has no overlap layer that could draw an L. The L shows in the
obstructions, which cover it whole on M1 to M7 and leave the notch open,
so the neighbour's cells and wires can use the notch once the cluster's
placer is told that it is free. M8 and M9 carry nothing of ours but the
supply straps, and each strap is a shape of its pin, so the cluster can
route between them. The layers are taken from the database. We obstruct
every routing layer up to the highest one with a signal wire, and put the
supply straps above it into the pins.

The constraints files are the project constraints resolved for one mode
and one corner. Each holds the commands of its own mode only, every
exception keeps the comment that gives its reason, and nothing is
sourced, so plain OpenSTA reads them once the netlist is linked::

   read_liberty ...        ;# the corner's cells and both fakeram views
   read_verilog lytham_tpk.v
   link_design lytham_tpk
   read_sdc lytham_tpk_func_ss.sdc
   read_spef lytham_tpk_ss.spef

Our constraints count the port budgets from the clock's arrival at the
block's registers. They take a register near the mean arrival as the
reference pin, and OpenSTA then counts ``-max`` delays from its late
arrival and ``-min`` delays from its early one. The views hold the mean
early and late arrival over all registers (macros and clock gates left
out) as figures instead, measured at the file's corner with that corner's
parasitics. Input delays add them and output delays subtract them. In mode
func at SS, for example, ``core_clk_late`` is 456.390 ps, so the ``-max``
delay of ``vtx_valid`` is 410 + 456.390 = 866.390 ps. On the current
layout both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` early, late
     - ``ring_clk`` early, late
   * - SS
     - 388.828 ps, 456.390 ps
     - 304.491 ps, 346.556 ps
   * - TT
     - 278.485 ps, 325.652 ps
     - 214.908 ps, 244.777 ps
   * - FF
     - 216.504 ps, 252.142 ps
     - 163.894 ps, 186.655 ps

At every corner the mean lies within 2 ps of the reference register's
arrival that sign-off took (1.6 ps at most, for ``core_clk`` at SS), so
port paths time within 2 ps of sign-off. At SS in mode func, the setup
slack of ``blk_ready`` is 11.8 ps against sign-off's 10.3 ps, and the hold
slack of ``scan_in[1]`` 20.2 ps against 18.6 ps. Inputs come out about
1.5 ps better and outputs about 1.5 ps worse than at sign-off.

In mode shift, the platform's Liberty stops the clock at every clock gate,
because the gate's ``CLK`` to ``GCLK`` arc has a ``when`` condition and
OpenSTA passes no rising edge through a gate whose ``SE`` is held at 1.
Read the shift constraints with copies of the ``SEQ`` libraries without
that condition, as sign-off does, or the gated registers lose their clock.

Each timing model is written in a session of its own with only its
corner's libraries loaded. With several corners in one session, every
model would get the slow clock-to-output, which hides hold misses at the
cluster. The models are in mode func, with the clocks propagated through
the built tree, so the clock-to-output and the setup and hold arcs include
the tree's latency, and each clock pin carries the tree's insertion delay.
They are written from constraints without ``set_driving_cell``, because a
driving cell on the clock port is counted into every arc. Path exceptions
with ``-to`` or ``-through`` stay out of the models. In our constraints
these are the bounds on the ``ring_clk`` crossings into the core.

The target ends by reading every view back, and fails if any check fails.
The check takes the ports of the RTL's top module and holds every view to
them, names and directions alike, with ``VDD`` and ``VSS`` added where a
view has supplies.

- The abstract must be readable with the technology LEF, have the die's
  size, every pin on the layers of the layout and every signal pin at the
  edge, all supply straps in the pins, the whole L obstructed on M1 to M7,
  no other obstruction and nothing in the notch.
- Each timing model must be readable, give every output an arc from its
  clock and every other input setup and hold arcs (none for ``scan_en``,
  which is held, and no hold for the two resets), and the fast model's
  clock-to-output must be below the slow one's. On the current layout,
  ``core_clk`` to ``blk_valid`` reads 664.53 ps at SS, 470.38 ps at TT and
  361.76 ps at FF, at the first point of each table.
- Both netlists must hold the layout's cells, the first none of the fill,
  tap and decap cells.
- The GDS must be the final GDS, with one top cell of the die's size and
  no metal or via in the notch.
- Each parasitics file must be the sign-off run's own, and that run's
  report must name the checksum of this GDS.
- Each constraints file must equal the project constraints resolved for
  its mode with its own figures, source nothing and, for a model, have no
  ``set_driving_cell``. In plain OpenSTA, with the netlist and the
  corner's libraries, it must read with no error or warning, constrain
  every port (the resets by their bounds), leave ``check_setup`` nothing
  to report beyond the reset pins' own endpoints, and its figures must be
  within 0.5 ps of the mean arrival that OpenSTA finds with the corner's
  parasitics, over the same registers.

``make views-damage`` shows that the check catches faults. It links the
views into ``build/lytham_tpk/views_damage/``, damages one file in each
copy (constraints, timing models, abstract and netlist) and runs the part
of the check that reads it. It fails unless the check fails every copy.

The whole target takes about 8 minutes with two threads, most of it in
the OpenSTA sessions that measure the arrival again.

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
