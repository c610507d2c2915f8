Release 2.0: the release run at 1.2 GHz
=======================================

The release run is one ``make signoff`` on a clean clone of ``c83863e``
beside the locked files, with an empty build folder, the layout on 8
threads and the sign-off command with ``-j 6 --record``. It synthesized
the RTL and built the layout from scratch (16:13 to 16:26 UTC, 13
minutes), wrote the abstract, and ran the sign-off command from 16:26 to
21:12 (4 h 45 min), then the project's own checks. Its final DEF
equals, byte for byte, the ECO layout on which the electrical and slack
checks had been run after ``b147c70`` (run record 11), and has this
SHA-256 sum:

.. code-block:: text

   e98064b5cb62fb99038a727a54ff2d21fa8fe8185796472e9311fad917b92d39  final DEF

What else ran on the machine (15 cores): from 16:14 to 16:24 the closure
report of the hold-buffer trial (``runs/13_hold_buffers.rst``) on 1 thread;
from 17:16 to 17:33 the layout and closure reports of this layout, one
after the other on 1 thread; from 17:52 to 18:00 about 500 short bench runs
on further seeds (2 threads); at 18:20 the floorplan, route, scan shift and
reset checks of this layout; from 18:37 to 18:55 the views of this layout
on 2 threads. The clocks audit,
one thread, ran from 17:16 to 21:11.

An earlier attempt at this run, on ``f247050`` in a clone whose build
folder was a copy of another build, was stopped after 25 minutes: its LVS
check found 392,322 cells "not at their place in the GDS". The copied
KLayout technology file named the cells' LEFs by paths relative to the
old build folder, so the GDS merge had written every standard cell as an
empty box, with only warnings. The final stage now makes that file again
when its LEF paths point nowhere and fails when the merge log names a
missing LEF (``c83863e`` and its parent); in this run's clean build it
was made fresh and the merge log names none.

Why run record 11's audit failed
--------------------------------

Run record 11's clocks, sdc, constrained and exceptions checks did not
fail on the design: all four are read from one timing audit (a single
thread that traces every port before and after the constraints'
exceptions), which had not finished after its time-out of 180 minutes.
It had written the first pass over the 1,531 ports and 1,048 of the
second. Release 1.1's audit took 135 minutes, and the 2.0 one ran beside
layout jobs on the same machine. The sign-off configuration now has
``patience = 5`` (``abf2d08``). In this run the audit took 235
minutes, about 110 of them for each of its two passes over the 1,531
ports.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  bench        16 of 16 items passed, 380 s
   PASS  crossings    6 of 6 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 1327 s
   PASS  macros       11 of 11 items passed, 1407 s
   PASS  equiv        6 of 6 items passed, 1470 s
   PASS  coverage     3 of 3 items passed, 2038 s
   PASS  rtl          7 of 7 items passed, 2134 s
   PASS  power        4 of 4 items passed, 2649 s
   PASS  electrical   13 of 13 items passed, 2993 s
   PASS  parasitics   3 of 3 items passed, 2993 s
   PASS  slack        36 of 36 items passed, 3004 s
   PASS  corners      11 of 11 items passed, 3004 s
   PASS  ir           2 of 2 items passed, 3197 s
   PASS  gatesim      24 of 24 items passed, 3588 s
   PASS  routing      6 of 6 items passed, 3831 s
   PASS  drc          3 of 3 items passed, 5787 s
   PASS  mutants      2 of 2 items passed, 5952 s
   PASS  exceptions   3 of 3 items passed, 17109 s
   PASS  constrained  19 of 19 items passed, 17111 s
   PASS  clocks       16 of 16 items passed, 17112 s
   PASS  sdc          21 of 21 items passed, 17116 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lytham_tpk_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures (``report.json`` of the run; ``runs/signoff.csv`` holds
the recorded ones):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +7.185 ps at SS (``blk_ready`` to ``u_writer.head_valid_q``),
       hold +7.999 ps at FF (``vtx_data[472]`` to its skid register),
       +17.3 ps at SS; outputs +99.6 ps setup, +52.2 ps hold
   * - clocks
     - clock slew 34.3 ps; port skew 17.6 ps at SS, 14.6 ps at TT,
       12.6 ps at FF against 41.65 ps, 0 of 2,998 port registers over;
       mean ``core_clk`` arrival 415.1 ps at SS, skew 51.9 ps
   * - constrained, exceptions, sdc
     - 141,600 timed endpoints, none unconstrained; 12 exceptions with
       their reasons, covering 208 endpoints
   * - electrical
     - 13 of 13, no pin over the slew or capacitance limits
   * - ir
     - 1.75% (12.2 mV) on ``VDD``, 1.66% on ``VSS``
   * - power
     - 229.0 mW at TT on the workload: macros 144.8 mW (estimate), clock
       tree 15.9 mW, registers 39.2 mW, combinational 29.1 mW, leakage
       2.6 mW within these; 268.1 nJ for the workload
   * - drc, lvs, routing
     - 0 violations on the 174 windows the deck drew, 0 shorts and opens,
       0 router violations; 1,389,184 um of wire
   * - equiv, rtl
     - the final netlist proved equal to the synthesized one (526 outputs,
       34,237 registers, 2,012 macro inputs); against the RTL all but 6
       register next states proved, those 6 settled by 64 random runs of
       20,000 cycles
   * - bench, gatesim, coverage, mutants
     - 16 of 16 runs at 0.833 ns, 4.00 cycles per leaf; 24 of 24 netlist
       runs; 99.9% of lines and branches; 90% and 85%
   * - goals, rebuilt, lock
     - 84,026 um² against 84,300; the abstract equal to the committed one;
       78 locked files equal

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same layout, and
every one passed (the target's exit status 0, 5 h 17 min in all):

.. code-block:: text

   layout_report: PASSED in 442 s    0 SLVT, LVT 15.2% of the logic area, 62.0% of the L
   closure_report: PASSED in 642 s   7,510 hold cells, 3,429 of them behind the leaf input
   check_floorplan: PASSED           on the placed DEF
   check_route: PASS                 0 router violations, flow slack +8.6 ps, hold +7.3 ps
   SCAN SHIFT PASS                   16 chains, 34,237 flops, on the final netlist
   RESET X PASS                      RTL, and again on the final netlist

Afterwards ``make views`` in the same clone wrote the hand-off views from
this run's database and parasitics and passed its check (75 checks, 620 s
on 4 threads), and the built abstract equalled the committed one.
``runs/signoff.csv`` holds the figures that this run recorded.
