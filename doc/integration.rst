Integration notes
=================

These notes are for the chip team that places the 16 copies of Lytham-TPK,
one per graphics cluster. The port behaviour is in the interface document
and the build in the specification; what follows is what the cluster
around the block has to provide and what it gets.

Release 2.1
-----------

Release 2.1 is release 2.0 with one change at the ring and a new layout,
at the same 833 ps, in the same outline, with the same pins and abstract.
What the integrator sees differently:

* Around a ring reset the ring ignores a commit, and does not pass it on,
  from the third ``ring_clk`` edge after ``ring_rst_n`` falls. 2.0 passed
  a commit on that edge on, and whether the copy then applied it depended
  on its synchronizers. Shifts and commits around a ring reset follow the
  table in the interface's Resets section.
* The netlist holds 2,415 of the platform's RVT hold buffers
  (``HB1xp67`` to ``HB4xp67``), which the platform's don't-use list bars
  for synthesis and repair. A cluster flow that re-sizes or checks the
  block's netlist against that list must accept them.
* The views' figures change with the layout. In 2.1 ``core_clk`` to
  ``blk_valid`` reads 574.6, 409.1 and 314.3 ps at SS, TT and FF, and the
  mean ``core_clk`` arrival early and late is 361.0 and 424.7 ps at SS,
  259.9 and 304.3 ps at TT, 202.0 and 235.4 ps at FF.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of the 1.1 block: ``core_clk`` at
833 ps in function, with 1.1's function, ports and port budgets. The
cluster's floorplan takes it in place of 1.1 without change. The outline,
the notch, every pin's place, layer and shape and the pin order are
1.1's, and the abstract that ``make views`` writes must equal the
committed ``views/lytham_tpk.lef``, which is release 1.1's (the sign-off
run's ``rebuilt`` check compares them byte for byte). The 20 macros stand
where they stood in 1.1.

What the integrator sees differently:

* The core clock is 833 ps. The port budgets are the same absolute times
  as in 1.1 (410 ps input delay, 455 ps output delay), so the cluster's
  own paths to and from the block are unchanged.
* ``blk_ready`` goes only to registers, and no output depends on it in
  the same cycle. The latency from a block taken inside to its first beat
  is 6 cycles, as before, and every other latency at the ports is
  unchanged.
* After a core reset the readies come back about 50 core cycles after
  ``core_rst_n`` rises, or 46 core cycles after a later ``ring_rst_n``
  release (83 in 1.1 at 833 ps, which missed the interface's 80). The
  power-up minimum of the core reset is 66 core cycles after
  ``ring_rst_n`` falls, 55 ns at 833 ps.
* Power rises with the clock: 229.0 mW at TT on the workload, against
  217.7 mW in 1.1 (the release notes, Lytham-TPK release 2.0, give the
  split; the macros' 144.8 mW are an estimate).
* The views' figures change with the layout. In 2.0 ``core_clk`` to
  ``blk_valid`` reads 574.7, 407.9 and 312.6 ps at SS, TT and FF, and the
  mean ``core_clk`` arrival early and late is 381.9 and 448.3 ps at SS,
  275.5 and 321.9 ps at TT, 214.7 and 249.8 ps at FF (the figures in the
  Views and Constraints sections below are 1.x's).

Scan (16 chains, ``ring_clk`` flops on chain 15), the resets, the
configuration ring and the supply straps are as in 1.1.

Release 1.1
-----------

Release 1.1 changes one thing at the ports: bit 2 of the ``format``
configuration byte turns vertex merging off (the interface document's
configuration table). Software that leaves the bit at 0 sees exactly the
1.0 block. Software that set it in 1.0, where it was only carried into
the header, must clear it to keep merging.

The block was changed by an ECO on the routed 1.0 layout, and everything
that the cluster's floorplan uses stays as it was: pins and their order,
outline and notch, the place of every 1.0 cell, and the clock tree. The
abstract of the ECO layout equals 1.0's pin for pin and shape for shape
(``make views`` compares them), so no new abstract is needed. The
netlist, GDS, parasitics, constraints and timing models of release 1.1
are in ``build/eco1/views/`` and replace 1.0's; they are written and
checked as below, from the ECO layout and its own sign-off run.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/lytham_tpk/views/``. It never rebuilds the layout. It needs the
routed database and the final GDS (``make final``) and the parasitics of a
sign-off run on the same layout, which ``make signoff`` leaves in
``build/signoff/lytham_tpk_1200/parasitics/``. ``VIEWS_SPEF`` names another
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
route between them. The layers are taken from the database. The abstract obstructs every
routing layer up to the highest one with a signal wire, and puts the supply
straps above it into the pins.

The constraints files are the project constraints resolved for one mode
and one corner. Each holds the commands of its own mode only, every
exception keeps the comment that gives its reason, and nothing is
sourced, so plain OpenSTA reads them once the netlist is linked::

   read_liberty ...        ;# the corner's cells and both fakeram views
   read_verilog lytham_tpk.v
   link_design lytham_tpk
   read_sdc lytham_tpk_func_ss.sdc
   read_spef lytham_tpk_ss.spef

The block's constraints count the port budgets from the clock's arrival at the
block's registers. They take a register near the mean arrival as the
reference pin, and OpenSTA then counts ``-max`` delays from its late
arrival and ``-min`` delays from its early one. The views hold the mean
early and late arrival over all registers (macros and clock gates left
out) as figures instead, measured at the file's corner with that corner's
parasitics. Input delays add them and output delays subtract them. In mode
func at SS, for example, ``core_clk_late`` is 426.971 ps, so the ``-max``
delay of ``vtx_valid`` is 410 + 426.971 = 836.971 ps. On the current
layout both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` early, late
     - ``ring_clk`` early, late
   * - SS
     - 362.513 ps, 426.971 ps
     - 284.037 ps, 323.809 ps
   * - TT
     - 260.996 ps, 305.930 ps
     - 200.743 ps, 229.092 ps
   * - FF
     - 203.094 ps, 236.925 ps
     - 152.763 ps, 174.210 ps

On an earlier layout, where the two were compared, the mean lay within
2 ps of the reference register's arrival that sign-off took at every
corner (1.6 ps at most, for ``core_clk`` at SS), so port paths timed
within 2 ps of sign-off: at SS in mode func the setup slack of
``blk_ready`` was 11.8 ps against sign-off's 10.3 ps, and the hold slack
of ``scan_in[1]`` 20.2 ps against 18.6 ps. Inputs come out slightly better
and outputs slightly worse than at sign-off.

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
with ``-to`` or ``-through`` stay out of the models. In the block's constraints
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
  clock-to-output must be below the slow one's. On the 2.0 layout
  (release run, run record 14), ``core_clk`` to ``blk_valid`` reads
  574.7 ps at SS, 407.9 ps at TT and 312.6 ps at FF, at the first point of
  each table (587.2, 416.9 and 320.2 ps in 1.x).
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

The project's own constraints, ``constraints/lytham_tpk.sdc``, hold every
mode in one file. ``SIGNOFF_MODE`` chooses the mode, either as a Tcl
variable or in the environment, and the file stops with an error for any
other value. They take the mean clock arrival from the sign-off command's
helper, so the cluster should read the views' constraints, which carry
that arrival as figures and source nothing.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` period
     - ``ring_clk`` period
     - ``scan_en``
   * - ``func`` (the default)
     - 833 ps in release 2.0 (909 ps in 1.0 and 1.1)
     - 10 ns
     - held at 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - held at 1

The layout flow reads the same file with ``TPK_SDC_MODE=layout``, which
leaves ``scan_en`` free so that shift paths get hold repair too.

Port budgets are 410 ps of the core period at the inputs and 455 ps at
the outputs, counted from the mean arrival (4 ns of the ring period on
the ring's inputs and outputs). Every input and output holds a minimum delay
of 0 from that arrival, so the cluster must deliver its inputs no earlier
than its own flops launch them at the block's mean arrival, and must keep
the block's outputs at least until that edge. The timing models give the
clock-to-output and setup of every port at each corner; for example
``core_clk`` to ``blk_valid`` is 574.7 ps at SS, 407.9 ps at TT and 312.6 ps
at FF at the first point of its table in release 2.0.

Placement
---------

The outline is an L in a box of 290.304 x 289.44 um. Its notch, above
x = 174.528 um and y = 159.84 um (40% of the width by 45% of the height),
is left to the neighbouring ray-box test unit: the block has placement and
routing blockages on every layer there, no pins and no supply straps. The
block uses M1 to M7 for signals; M8 and M9 carry only its supply mesh.

Pins lie at least four tracks apart, on the edges and layers below. The
west edge runs from y = 0 up, the north and south edges from x = 0 east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Span (um)
   * - ``vtx_data``, ``vtx_box``, ``vtx_valid``, ``vtx_ready``
     - west
     - M4, M6
     - y 4.0 to 138.7
   * - ``core_clk``, ``core_rst_n``
     - west
     - M4 (clock), M6 (reset)
     - y 142.0 and 141.8
   * - ``tri_data``, ``tri_valid``, ``tri_ready``
     - west
     - M4, M6
     - y 150.7 to 195.8
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - M4, M6
     - y 231.6 to 283.7
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in*``, ``ring_out*``
     - north, over the west arm
     - M5, M7
     - x 5.1 to 7.5
   * - ``blk_data``, ``blk_valid``, ``blk_last``, ``blk_ready``
     - south, under the south arm
     - M5, M7
     - x 178.6 to 286.2

Clocks and resets
-----------------

``core_clk`` enters at the middle of the west edge and ``ring_clk`` at the
north-west corner. Inside, each clock has its own tree; the port budgets
count from the mean arrival at the block's registers, which the views'
constraints and the timing models carry for each corner (in the Views
section above). The cluster balances its flops against that arrival.
``ring_clk`` is asynchronous to ``core_clk``, and the only paths between
them are the block's own synchronized crossings.

Both resets are asynchronous at the pins and synchronized inside, so the
cluster may drive them from any clock. Both clocks must run while a reset
is held, and ``core_clk`` whenever a commit can arrive, because a commit
made while it stands can be lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n`` alone, or with ``ring_rst_n`` from a running state
     - 16 ``core_clk`` cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
   * - ``core_rst_n`` at power-up (both asserted from the start)
     - until 66 ``core_clk`` cycles after ``ring_rst_n`` falls (55 ns
       at 833 ps)

At power-up no flip-flop holds a known value, and the core's reset must
last until the ring's reset has come through the ring's synchronizer and
the core's copy of it. After a core reset the block raises ``vtx_ready``
and ``tri_ready`` once the ring is out of reset and the configuration has
been copied, within 80 ``core_clk`` cycles of the later of the two pins'
release. A core reset alone comes back with the last committed
configuration; a ring reset alone clears the ring's bytes and leaves the
configuration in use.

Configuration ring
------------------

The 16 copies form one chain: ``ring_out``, ``ring_out_shift`` and
``ring_out_commit`` of one copy drive ``ring_in``, ``ring_in_shift`` and
``ring_in_commit`` of the next, and each copy adds one register of
latency. To configure the chain, shift 16 x 6 bytes, the farthest copy's
first, and then send one commit pulse; commits must be at least two ring
cycles apart. A copy applies a commit at its next leaf boundary after its
pipeline drains, holding ``vtx_ready`` and ``tri_ready`` low meanwhile,
so its streams stall for the time the pipeline takes to empty. Around a
ring reset a copy takes or ignores shifts and commits by the ``ring_clk``
edge that samples them (the interface's Resets section has the table),
so the chain is configured again from the fourth ``ring_clk`` edge after
``ring_rst_n`` rises.

Scan
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high (mode
``shift``). There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 14 hold 2,255 to 2,297 ``core_clk`` flops each in release 2.0 (34,127
in all; 2,238 or 2,239 in 1.x), and chain 15 the 110 ``ring_clk`` flops. Chains are built from SDFH flops, whose inverted output
makes each chain invert at every stage, so patterns must be computed on the
stitched netlist (``lytham_tpk.v``). Every chain is shifted through in
simulation on the final netlist (``make scan-shift``).

Power
-----

The supply pins are ``VDD`` and ``VSS``. The block's rails on M1 and M2
and its straps on M5 and M6 meet a mesh of 56 straps on M8 and M9, whose
shapes are part of the pins in the abstract; the cluster's grid must join
every M9 strap from above (M8 and M9 carry no signal of ours). Static
drop is limited to 3% of the supply within the block, which leaves the
cluster's own grid its share of the chip's budget; sign-off measured
1.67% on ``VDD`` (11.7 mV) and 1.59% on ``VSS`` with the grid fed over the
M9 straps (1.75% and 1.66% in 2.0). In release 1.1 the block drew 217.7 mW
at TT on the sustained workload, split as below; release 2.0 draws
229.0 mW (section Release 2.0). The macros' share is an estimate: the power check adds the limits'
stated 3 mW and 5 mW a macro (76.0 mW) to what the fakeram's typical-only
Liberty gives on the workload's activity.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
   * - Macros (20 fakeram, estimate)
     - 139.3 mW
   * - Clock tree
     - 15.1 mW
   * - Registers
     - 36.1 mW
   * - Combinational logic
     - 27.2 mW
   * - Leakage (all cells)
     - 2.6 mW
   * - Total
     - 217.7 mW

Cell library
------------

The block uses the RVT and LVT libraries of the ASAP7 platform and the two
fakeram macros, and no SLVT cell. ``scripts/tech_setup.py`` derives the
set from the installed platform: it lists the platform's Liberty, LEF and
GDS files of the two flavours for each corner, and builds the don't-use
list from the platform's own (which bars the weakest drive strengths, the
scan flops and the clock gates from synthesis; the scan swap and the clock
gate wrappers place those two directly), all of SLVT, and every
flip-flop or latch without a scan twin. It removes cells only and never
changes a view. Of the 404 RVT and LVT cells, 180 are barred and 224 are
left; ``build/tech/dont_use_cells.txt`` names each barred cell with its
reason.

.. list-table::
   :header-rows: 1

   * - Barred
     - Reason
     - Cells
   * - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``
     - the platform's don't-use list
     - 162
   * - ``DFFASRHQNx1``, ``DFFHQx4``, ``DFFLQx4``
     - flip-flop without a scan twin
     - 6
   * - ``DHLx*``, ``DLLx*``
     - latch, no scan twin
     - 12
   * - ``*_ASAP7_75t_SL``
     - SLVT is not allowed in this block
     - the whole library

The routed layout holds 0 SLVT cells; the layout report counts the cells
of each flavour (``runs/vt_report.rst``).

From release 2.1 the tree stage frees the platform's four RVT hold
buffers (``HB1xp67`` to ``HB4xp67``), which the platform's list bars, for
its hold repair. The 2.1 layout holds 2,415 of them.

Estimates
---------

The fakeram macros have typical-only timing and power views, so paths
through them are timed with the typical view and 10% derates at every
corner, and their power and the drop it causes are estimates: the power
check adds the limits' stated 3 mW and 5 mW a macro to what the typical
Liberty gives on the workload's activity. The drop is fed
over the M9 straps, not from real bump positions, and the cluster's own
drop comes on top.
