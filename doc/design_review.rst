Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Release 2.0's changes for 1.2 GHz
were reviewed the same way, by one reviewer given only the requirements,
the 2.0 targets and the plan, which gave cases 20 to 27. A second reading of the plan
against the requirements added cases 14 to 18, and writing the reference
model found case 19. Each row gives the failing
case, its severity, the fix and the test or run that covers it. A run
named here is a testbench run (``+test=NAME``) or a flow run recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Dedup state for two leaves while three are inside: a beat-3 probe of
       leaf n, delayed three cycles in a bank queue, reads the code table
       after leaf n+2 has overwritten it, and the merge differs.
     - High, wrong block
     - Four leaf contexts; every probe carries its context, freed only
       after the leaf's last exact compare.
     - Runs ``dedup`` and ``workload`` against the model.
   * - 2
     - Four-entry bank queues lose the rate when positions repeat, because
       copies of a position share a bank (4.05 to 4.36 cycles a leaf).
     - High, throughput
     - Deeper queues (eleven entries, since the registered ready keeps
       three in reserve); the higher lane of a same-beat pair on one entry
       makes no bank access; a leaf leaves the dedup a fixed ten cycles
       after its last beat, so that one slow bank does not cost the stream
       a cycle for good.
     - Run ``workload`` prints ``FIGURE cycles_per_leaf``, at most 4.0.
   * - 3
     - The probe took seven cycles with a flip-flop before every macro
       input and after every read, against the limit of six.
     - High, latency
     - Signature compare, code-table read and code compare in one stage.
     - RTL assertion on issue-to-slot latency; placed timing of that stage;
       routed sign-off timing (``runs/06_full_pass.rst``).
   * - 4
     - Clocking the macros 50 ps late needs 108 ps of data delay at their
       inputs at FF, some 4,000 to 8,000 hold cells.
     - High, hold and area
     - Clock the macros about 50 ps early.
     - Routed hold at FF in both modes, with the hold cells counted by
       class (``make closure-report``, ``runs/07_closure.rst``). The lead
       is aimed for at FF, where hold is judged, and chosen again on
       global-route parasitics: every macro leads its drivers by 15 to
       72 ps at FF, and 715 hold cells pad macro inputs (5,721 before).
       The block has 7,371 hold cells, over the 5,000 planned, mostly at
       the stream registers behind the input ports, whose minimum input
       delay is 0.
   * - 5
     - A commit in mid-traffic hangs both streams: each stops at its own
       next leaf boundary, and the vertex stream's last leaf never gets
       its triangles.
     - High, hang
     - Stop both streams after the leaf the vertex stream is in.
     - Run ``commits``, commits at every cycle offset of a leaf.
   * - 6
     - A core reset's shadow copy is not qualified and can tear; a ring
       reset alone flips the toggle and pushes the reset configuration
       into the core.
     - High, configuration
     - Load the toggle after reset, wait, copy, copy again if it moved;
       mask the toggle during a ring reset and reload it on release.
     - Run ``resets``.
   * - 7
     - Registers behind a clock gate whose enable comes from their own
       state miss the synchronous reset, so ``blk_valid`` can stay high or
       unknown.
     - High, undefined after reset
     - Every gate's enable includes its domain's synchronized reset.
     - Four-state reset check of the RTL; run ``scan`` (reset after
       shift). On the final netlist the check failed with a 16-cycle
       core reset from power-up, because the ring's synchronizer was still
       unknown when the core's reset ended. The interface now gives a
       power-up minimum of 66 core cycles (6 ring cycles), at which the
       check of the final netlist passes in CI.
   * - 8
     - The macro rows did not fit the arms, and the outline was sized to
       exactly 62% of the synthesized area with no room for growth.
     - High, outline
     - Back-to-back macro pairs; the outline set at RTL freeze from the
       frozen netlist's routed cells, for 62% of the L less macros and
       halos.
     - Floorplan check at placement, which holds the die to
       ``flow/outline.mk``; utilization at routing of 61.4% of the L less
       macros and halos (layout report, ``runs/07_closure.rst``).
   * - 9
     - The vertex store met the writer's macros at the notch line, leaving
       the south arm joined to the rest only through a pin channel.
     - Medium, congestion
     - The vertex store ends at least 20 um west of the notch line.
     - Placed density map; global route converged to 14 overflowed
       edges before its repair and detailed routing ended clean
       (``runs/05_clock_tree_and_route.rst``); routed picture.
   * - 10
     - The strip former read a leaf's four words in one cycle from the
       four macros while one of them was being written.
     - High, corrupt or slow
     - Read one word a cycle from a macro that is not being written.
     - RTL assertion; run ``workload``.
   * - 11
     - An edge matrix cannot tell which edge two triangles share: T0
       (0,1,2), T1 (2,1,3), T2 (1,3,4) decodes T2 as (2,3,4).
     - High, geometry
     - Neighbours kept per edge of each triangle.
     - Run ``edges``; the model decodes every block it writes.
   * - 12
     - The lane-count rule could pick three lanes (5.33 cycles a leaf) or
       five (a lane that is never fed).
     - Medium, throughput or padding
     - ``LANES`` fixed at four; a count off the plan corrects the planned
       size.
     - First-synthesis run record with the count per unit.
   * - 13
     - The stage budget left out clock to output and setup.
     - Low, figure
     - About 715 ps of logic a stage.
     - Placed timing at SS within 5% of the period; routed sign-off
       timing at SS met (``runs/06_full_pass.rst``).
   * - 14
     - A flat leaf (zero extent on one axis, reciprocal 0 or infinity) was
       rejected as malformed, losing every floor and wall leaf.
     - High, lost geometry
     - A reciprocal of zero or +infinity marks a flat axis, coded 0.
     - Run ``edges`` (flat leaves on each axis); model self-tests.
   * - 15
     - Round to nearest even decodes a vertex shared by two leaves of one
       grid differently (2.5 against minima 0 and 1).
     - High, cracks
     - Truncate the subtraction and round half up at the integer point;
       the producer keeps box minima on a common power-of-two grid.
     - Run ``edges`` (shared vertices); model self-tests.
   * - 16
     - A core reset that ends before the ring's copies a shadow that is
       not yet reset, and never copies again.
     - High, configuration
     - The post-reset copy waits until the ring is out of reset, and
       restarts if the ring's reset returns.
     - Run ``resets`` (core reset released before the ring's).
   * - 17
     - A median split separates strip neighbours, but a block that kept
       the leaf's continuation flags decodes a triangle against the wrong
       edge.
     - High, geometry
     - Continuation is recomputed within each block.
     - Runs ``splits`` and ``edges``; the model decodes every block.
   * - 18
     - A table of the lowest neighbour per edge cannot give the lowest
       unused one when three triangles share an edge.
     - Medium, compression and model mismatch
     - A 12-bit neighbour mask per edge.
     - Run ``edges`` (three triangles on one edge).
   * - 19
     - With the seed XORed into the code, address and signature are linear
       in it, so two codes share an entry under every seed or under none:
       the seed changed no output bit.
     - Medium, a setting without effect
     - The mix also folds in the neighbouring code bit where the seed has a
       one; it stays one to one, so the exact confirm still holds.
     - Run ``dedup`` (collision pairs built for each of two seeds); model
       self-tests.
   * - 20
     - Clocking the stream input registers ahead of the mean cannot close
       the stream inputs: the port-skew bar binds at SS (41.7 ps), so the
       lead is about 21 ps at FF, which frees at most about 23 ps of hold
       padding, worth about 48 ps at SS against the 40 ps that the early
       capture costs there: -17.5 ps would become about -8.7 ps.
     - High, missed target
     - The lead is judged by measurement, not taken as the fix. With the
       writer's change the routed layout met the stream inputs without any
       lead (worst setup +8.6 ps, hold +8.5 ps), so the lead is not part of
       the 2.0 flow.
     - ``runs/11_first_pass_833.rst``.
   * - 21
     - The writer's ready is decided a cycle ahead from ``ready_q``, so
       with ``blk_ready`` toggling a freed place can ask for a read in the
       cycle in which the packer hands over a block, and the single-port
       macros would see a read and a write together.
     - High, as written in the plan
     - None needed in the RTL, where a read is never issued in a cycle in
       which a block is taken or its upper half written; the read waits.
       The specification now says so.
     - Runs ``backpressure`` (both seeds, ``blk_ready`` random every
       cycle) against the model.
   * - 22
     - The drain rate of three beats in five cycles contradicted the fixed
       schedule, and after a long stall a busy input cannot keep one leaf
       every four cycles while the backlog drains.
     - Medium, misleading document
     - The interface limits the one-leaf-in-four rate to an output without
       a backlog; the specification says how a backlog drains (as in
       1.x).
     - Run ``workload`` (4.00 cycles a leaf without back-pressure).
   * - 23
     - A ring reset whose pin falls just after ``core_rst_n`` rises still
       reaches ``u_cfg`` inside its window and gives the reset values,
       while the interface called it a ring reset alone.
     - Medium, misleading document
     - The interface gives the window: up to 5 core cycles after counts
       as together, up to 20 ns after may count either way.
     - Run ``resets`` (both seeds).
   * - 24
     - A core reset after a ring reset alone comes back with the reset
       values, not with the last commit, as the interface said.
     - Medium, misleading document
     - The interface says that a core reset comes back with the shadow's
       contents.
     - Run ``resets`` (both seeds).
   * - 25
     - The writer's cost figures did not add up (545 registers, 3% of the
       area), and the 2.0 utilization was not stated.
     - Low, figure
     - Figures from synthesis (546 registers net, cell area up by 9 um²)
       and utilization from the routed layout.
     - ``runs/11_first_pass_833.rst``.
   * - 26
     - The mutant section still described 1.1's writer ready and reset
       order.
     - Low, document
     - The section is redone from the 2.0 draw.
     - Sign-off's mutant check on the 2.0 RTL.
   * - 27
     - The clock buffer that brought ``u_writer.in_ready_q`` to the mean
       serves no port path any more and only takes time from its paths.
     - Low, a cell without function
     - The 2.0 layouts have no such buffer: the tree stage's step found
       the register's leaf 6.9 ps behind the mean and added none. The step
       is removed from the tree stage, and the flow without it gives the
       release layout byte for byte.
     - ``runs/16_next_layout.rst``; the tree stage's log of the release
       run.
