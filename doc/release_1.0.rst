Lytham-TPK release 1.0
======================

Release 1.0 is the block ``lytham_tpk`` as built from commit ``050819c``:
the RTL frozen at ``b134541``, the outline set from the frozen netlist,
and the layout flow with its ECO stage. The commits after ``050819c`` in
this release change only documents, the hand-off views' scripts, the CI
set-up, the thread count of the sign-off command's RTL reader and the run
records; no file that builds the layout or that sign-off reads
changed.

Release run
-----------

``make signoff`` ran on a clean checkout of ``050819c`` with an empty home
folder, the layout on 8 threads and the sign-off command with ``-j 6
--record``. It printed **SIGNOFF PASS** for ``lytham_tpk``, and every
check of the project's own that the target runs passed: the layout
report, the closure report, the floorplan check, the scan shift of all 16
chains and the four-state reset checks of the RTL and the final netlist.
``make views`` then wrote the hand-off views from the same database and
passed its check. The verdict lines are in ``runs/07_closure.rst`` and the
recorded figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Verdict
     - ``SIGNOFF PASS lytham_tpk: 27 passed``; not applicable: lock (the
       clone had no locked limits beside it; the working tree's lock check
       passed), frozen, antenna, rebuilt, levels, faults, record
   * - Worst setup slack, func, SS
     - +5.5 ps
   * - Worst hold slack, FF
     - +6.2 ps
   * - Clock slew, port skew
     - 28.4 ps, 16.6 ps
   * - Static IR drop
     - 1.67% on ``VDD``, 1.59% on ``VSS``
   * - Power at TT on the workload
     - 217.7 mW
   * - Testbench, gate-level bench
     - 12 of 12 runs, 24 of 24
   * - Coverage (lines, branches)
     - 99.9%, 99.9%
   * - Mutants (all, control)
     - 93% (28 of 30), 90% (18 of 20)
   * - Throughput without splits
     - 4.00 cycles per leaf
   * - Die area, outline goal
     - 84,026 um², at most 84,300
   * - Synthesized cells, placed logic cells
     - 143,578, 164,910
   * - Hold cells
     - 7,371
   * - SLVT cells, LVT share of the logic area
     - 0, 15.3%
   * - Run time
     - 101 minutes

What changed since the first full pass
--------------------------------------

* The outline was set at RTL freeze from the frozen netlist's routed
  cells: 290.304 x 289.44 um with the notch above x = 174.528 um and
  y = 159.84 um.
* Every switching port keeps a buffer through timing repair, and the ECO
  stage checks the ports again on the routed database.
* The interface gives a power-up minimum for ``core_rst_n`` of 6 ring
  cycles after ``ring_rst_n`` falls (66 core cycles), and the four-state
  reset check of the final netlist passes at it.
* The macros' clock lead is aimed for at the fast corner and chosen again
  on global-route parasitics: all 20 macros lead their drivers, and the
  hold cells fell from 11,678 to 7,371.
* The writer's ready register is clocked at the mean arrival, and an ECO
  stage on the routed database repairs what is left of hold and setup on
  the extracted layout.
* A new back-pressure test catches a control mutant that survived.
* The hand-off constraints are self-contained, one file per mode and
  corner.

Listed misses
-------------

No sign-off check failed and ``signoff/pending`` is empty. These targets
of the plan or weaknesses remain:

* Hold cells: 7,371 against the 5,000 planned, mostly behind the stream
  input ports, whose minimum input delay is 0.
* Setup margin at SS: +5.5 ps, on the ``blk_ready`` paths into the writer.
* Equivalence: 9 of 103,614 compare points in sign-off's rtl check rest on
  20,000 random cycles; the equiv check proved the netlist in full.
* Four surviving mutants are argued, not proved, to change no output.
* Paths through the macros, the power and the IR drop rest on the
  fakeram's typical-only views (the macros' 139.3 mW of the 217.7 mW are
  63.3 mW from their typical Liberty on the workload and the limits'
  stated 3 mW and 5 mW each, 76.0 mW, which the power check adds); the drop is fed over the
  M9 straps, not real bump positions.
* No metal fill, and no power recovery on the LVT cells.
