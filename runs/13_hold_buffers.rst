Hold repair with the platform's hold buffers: a trial, not in release 2.0
=========================================================================

A third attempt at the hold cells, after the two early-clock trials of
``runs/12_input_lead.rst``. The hold cells of the 2.0 layout are BUFx2
and BUFx4 (4,588 and 2,922 of them), and the stream inputs need about
two of them per bit: their hold need at FF is the 8 ps uncertainty and
the derates on a clock latency of about 240 ps, whatever the tree does.
The platform bars the ``HB1xp67`` to ``HB4xp67`` hold buffers through its
``*xp*`` don't-use pattern. HB2, HB3 and HB4 have the area of BUFx2, BUFx3 and
BUFx4, and at FF, at the lightest load of their tables, a rise delay of
18.2, 25.6 and 33.8 ps against 12.8 ps for a BUFx2 and 17.9 ps for a
BUFx4 (HB1 11.6 ps, in less area than a BUFx2), so fewer cells carry the
same delay.

The trial freed the four RVT hold buffers for the tree stage's repair
only (one ``unset_dont_use`` line ahead of the repair in
``flow/cts_post.tcl``), and ran the whole flow from synthesis to the
final stage with its ECO on commit ``f247050`` plus that line, on 4
threads in a worktree of its own (21 minutes, while a sign-off run shared
the machine). Later stages kept the platform's list, so they add no hold
buffer but may resize one. The figures are the flow's own (the ECO
stage's extracted timing at each corner) and the closure report on the
flow's extraction (``make closure-report`` with ``LAYOUT_SPEF`` on the
flow's ``6_final.spef``). The 2.0 column is the layout of ``b147c70``,
the same report on its sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 layout (``b147c70``)
     - Trial
   * - Hold cells
     - 7,510 (4,588 BUFx2, 2,922 BUFx4)
     - 5,225 (2,381 BUFx2, 1,139 BUFx4, 780 HB1, 416 HB2, 365 HB3,
       143 HB4, 1 BUFx3)
   * - Their area
     - 632.7 um²
     - 412.2 um²
   * - Endpoints with hold cells
     - 4,773
     - 4,468
   * - Behind the leaf input (the stream inputs)
     - 3,429 cells, 295.7 um²
     - 2,361 cells, 199.3 um²
   * - Behind the scan inputs
     - 680
     - 625
   * - Worst setup before the ECO stage, extracted
     - +8.6 ps
     - -21.8 ps
   * - Worst setup and hold after the ECO stage
     - +8.6 ps, +7.3 ps
     - +2.2 ps, +6.3 ps (11 cells resized, 31 nets routed again)
   * - Router violations after the ECO stage
     - 0
     - 0

The trial meets the plan's count of about 5,000 hold cells within 5% and
saves 220 um² of cells, but the routed layout came out 30 ps worse in
setup before the ECO stage, which the ECO closed with 2.2 ps to spare,
against 8.6 ps without the trial. Which paths lost the setup was not
traced. It was not taken into release 2.0: the release run had started on
the layout without it, the don't-use list is the platform's and the
specification's cell library section would change, and a layout with
2 ps of setup margin at the flow's extraction needs the sign-off
command's own slack check before it can stand. It is the first candidate
for the next layout change. (This record first named the clock buffer
on the writer's ready register, design review case 27, as a second
change for that layout; the 2.0 layouts have no such buffer, as run
record 16 shows.)
