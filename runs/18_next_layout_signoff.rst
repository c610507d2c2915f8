The next layout: a whole sign-off run
=====================================

Run record 16's third trial (``NEXT_LAYOUT=1``: the platform's hold
buffers at the tree stage, port buffers kept from its repair and sized
again after the ECO stage's routing) had passed the sign-off command's
electrical and slack checks only. This run gives it the whole sign-off
that the release run gave 2.0.

The run is one ``make signoff NEXT_LAYOUT=1 SIGNOFF_JOBS=8`` on a clean
clone of ``89670e3`` beside the locked files, with an empty build folder
and an empty environment (system paths, an empty home). It synthesized the
RTL and built the layout from scratch (02:48 to 03:01 UTC, 13 minutes),
wrote the abstract, ran the sign-off command from 03:01 to 07:14
(4 h 12 min), then the project's own checks. Its final DEF equals trial
3's byte for byte:

.. code-block:: text

   c11cb441b19c9b20a7a765de2a35b2e637294276c632aed556c602dc9ed16f24  final DEF

What else ran on the machine (15 cores): from 02:50 to 03:00 three
extractions of the release DEF for run record 17, one thread each; from
04:38 to 04:47 this layout's layout and closure reports on sign-off's
parasitics, one thread each, ahead of the same reports in the run. The
clocks audit, two sessions of one thread, ran from 03:35 to
07:14.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  structure    6 of 6 items passed, 173 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  crossings    6 of 6 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 1304 s
   PASS  macros       11 of 11 items passed, 1327 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  electrical   13 of 13 items passed, 2057 s
   PASS  parasitics   3 of 3 items passed, 2062 s
   PASS  slack        36 of 36 items passed, 2075 s
   PASS  corners      11 of 11 items passed, 2075 s
   PASS  power        4 of 4 items passed, 2098 s
   PASS  gatesim      24 of 24 items passed, 2215 s
   PASS  ir           2 of 2 items passed, 2682 s
   PASS  routing      6 of 6 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 4176 s
   PASS  mutants      2 of 2 items passed, 4305 s
   PASS  exceptions   3 of 3 items passed, 15131 s
   PASS  constrained  19 of 19 items passed, 15132 s
   PASS  clocks       16 of 16 items passed, 15133 s
   PASS  sdc          21 of 21 items passed, 15135 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lytham_tpk_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures beside the 2.0 release run's (``report.json`` of
each run; the record check compares them with ``runs/signoff.csv``, which
holds the release run's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run record 14)
     - Next layout (this run)
   * - Setup slack at SS, func
     - +7.185 ps
     - +12.789 ps
   * - Hold slack at FF, func
     - +7.999 ps
     - +8.528 ps
   * - Hold slack at SS, func
     - +17.3 ps
     - +20.6 ps
   * - Port skew at SS
     - 17.6 ps
     - 18.3 ps
   * - Clock slew
     - 34.3 ps
     - 32.7 ps
   * - Placed cells
     - 166,844
     - 165,681
   * - Cell area
     - 26,469.8 um²
     - 26,276.0 um²
   * - Wire length
     - 1,389,180 um
     - 1,395,469 um
   * - Power at TT on the workload
     - 229.0 mW (macros 144.8, estimate)
     - 228.3 mW (macros 144.8, estimate)
   * - Combinational power
     - 29.1 mW
     - 28.3 mW
   * - IR drop on VDD
     - 1.75%
     - 1.75%

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same layout,
and every one passed (no make error in the log, 4 h 42 min in all, 02:48
to 07:40 UTC):

.. code-block:: text

   layout_report: PASSED in 405 s    0 SLVT, LVT 18.1% of the logic area, 61.5% of the L
   closure_report: PASSED in 524 s   5,467 hold cells, 2,439 of them behind the leaf input
   check_floorplan: PASSED           on the placed DEF
   check_route: PASS                 0 router violations, flow slack +12.2 ps, hold +9.9 ps
   SCAN SHIFT PASS                   16 chains, 34,237 flops, on the final netlist
   RESET X PASS                      RTL, and again on the final netlist

The clocks audit took 3 h 38 min here, against 3 h 55 min in the release
run, which shared the machine with more work.

The closure report counts the hold cells by class on this run's
parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Next layout
   * - All hold cells, their area
     - 7,510, 632.7 um²
     - 5,467, 438.4 um²
   * - Behind the leaf input (the stream inputs)
     - 3,429, 295.7 um²
     - 2,439, 209.9 um²
   * - Behind the scan inputs
     - 680
     - 619
   * - Behind the macro inputs
     - 1,291, 109.4 um²
     - 556, 39.7 um²
   * - Behind the writer
     - 1,157, 94.0 um²
     - 1,230, 96.8 um²

The hold cells are 2,037 ``BUFx2`` RVT, 336 ``BUFx2`` LVT, 1,284
``BUFx4`` and 1,810 hold buffers (803 ``HB1xp67``, 385 ``HB2xp67``, 275
``HB3xp67``, 347 ``HB4xp67``, all RVT), in 3,561 chains of up to four
cells. The DEF holds 2,267 hold buffers in all; the other 457 were
placed by the tree stage's setup repair and carry signals as any buffer
does. The layout report gives 0 SLVT cells and LVT at 18.1% of the logic
area (release 2.0: 15.2%), and logic and taps at 61.5% of the L less
macros and halos (62.0%). Why the LVT share rose by 2.9 points was not
traced.

What it means
-------------

The next layout is signed off. It has 27% fewer hold cells than the
release, within 10% of the plan's 5,000, and more setup margin
(+12.8 ps against +7.2 ps). It keeps the outline, pins and abstract
(the rebuilt check passed), so it would be a drop-in for 2.0 as 2.0 is
for 1.1.

It is not the release. Release 2.0 stays the layout of run record 14,
and the default build gives it. The next layout uses four cells that the
platform's don't-use list bars (the hold buffers, freed at the tree
stage only), and it has no hand-off views yet (``make views`` was not
run on it).
