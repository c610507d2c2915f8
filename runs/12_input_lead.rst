Early clock for the stream input registers: two trials, not adopted
===================================================================

The plan for 2.0 proposed to clock the stream input registers ahead of
the mean clock arrival, within the port-skew bar of 41.7 ps, so that the
hold paths from the ``vtx_`` and ``tri_`` ports need fewer hold cells:
their setup has room under a 396 ps budget, and hold there is judged at
FF against the ports' minimum input delay. Both trials below ran on the
baseline's RTL and placement (release 1.1's function at 833 ps, commit
``d4005b7``, the placement of ``runs/10_baseline_833.rst``), up to the
clock tree stage with its timing and hold repair, on 6 threads in a
worktree of their own. The figures are the tree stage's, on placement
parasitics with propagated clocks: arrivals at the 1,930 registers whose
D input a stream port reaches, against the mean arrival over all 33,601
``core_clk`` registers, and hold cells counted in the database after the
stage. A positive lead means a register is clocked before the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline tree (no lead)
     - Trial A: own clock buffers on earlier taps
     - Trial B: -36 ps of clock latency, built as skew
   * - Stream registers' lead at SS, min / mean / max
     - -35.7 / -24.1 / -4.2 ps
     - -68.6 / +32.1 / +67.4 ps
     - -35.1 / +28.6 / +63.7 ps
   * - Worst port-register skew of a stream group at SS (bar 41.7 ps)
     - 35.7 ps (``vtx_box``, late)
     - 68.6 ps (``vtx_box``, late), 67.4 ps (``tri_data``, early)
     - 63.7 ps (``tri_data``, early), 63.6 ps (``vtx_data``)
   * - Hold cells after the stage
     - 6,426
     - 5,576
     - 3,720
   * - of them behind the stream inputs
     - 3,815
     - 3,067
     - 1,142
   * - Worst setup into a stream register
     - -0.8 ps
     - -9.6 ps
     - -26.9 ps
   * - Worst setup within a unit (the lanes)
     - -35.3 ps
     - not measured by class
     - -56.6 ps

Trial A (``flow/cts_pre.tcl`` of the trial) took the 1,930 registers off
their clock nets before the tree, built the tree for the rest, and then
hung the registers in 64 groups of about 30 behind buffers of their own,
each on the tree net that brought the group nearest to 35 ps ahead at SS,
with three trimming passes. Before the stage's repair the groups led by
-51.8 / +23.4 / +39.3 ps at SS but only -63.4 / +0.5 / +21.9 ps at FF.

Trial B set a clock latency of -36 ps on the same clock pins and let the
tree builder build it as skew. It halved the hold cells behind the stream
inputs, but the registers spread from 35 ps late to 64 ps early, 260 of
them more than 41.7 ps ahead (the trial's own count after the stage's
repair), and the lanes lost 21 ps of setup from the clock
moved under them.

Why neither was adopted: a lead built from the tree scales with the
corner. The tree's delay at FF is about half of that at SS, while hold is
judged at FF and the port-skew bar at SS. A lead that removes the stream
hold cells at FF is about twice as large at SS and breaks the 41.7 ps bar; a lead held within the bar at
SS gains at most about 20 ps at FF, and trial A, aimed at 35 ps at SS,
kept 80% of the stream hold cells. The routed 2.0 layout
(``runs/11_first_pass_833.rst``) met setup on the stream inputs without
a lead once ``blk_ready`` had left the writer's clock gate, and has 7,510
hold cells, 3,429 of them behind the leaf input, against the plan's
5,000. The hold cells stay an open item of the README; a third attempt
(for instance a lead that the tree's skew repair respects, or a delay
cell in the clock branch that tracks the corner less) has not been made.

Trial B's change to the scan stitch (it follows the inverter pairs that
the tree builder put on ``ring_clk`` in that placement, where the stitch
stopped) is kept on the branch ``input-lead`` (commits ``dcdbe8c`` and
``5ddb3f6``) and is not in main, whose tree
puts no such pair there.
