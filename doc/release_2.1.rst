Lytham-TPK release 2.1
======================

Release 2.1 is release 2.0 with one RTL change at the configuration ring
and a new layout. It keeps the sign-off level of 2.0, ``lytham_tpk_1200``
(``core_clk`` at 833 ps), and 1.1's outline, pins and abstract, so the
cluster takes it in place of 2.0 without change.

What changed
------------

* The ring stage ignores a commit, and does not pass it on, from the
  ``ring_clk`` edge at which its reset register rises, the third edge
  after ``ring_rst_n`` falls. In 2.0 a commit on that edge was passed on
  while the core's outcome depended on how its two synchronizers (the
  commit toggle's and the ring reset's) resolved against each other. A
  commit on the first or second edge is taken and applied, as before
  (the specification's "Clocks, resets and modes" and the interface's
  Resets section, which now gives the edges).
* A testbench of its own beside the held one, ``tb/ring_reset_tb.sv``,
  checks a commit and a shift on each of the six edges after the pin falls
  and after it rises, with each of the two synchronizers late in turn, and
  the first leaf that must have a commit (``make ring-reset``, run by
  ``make bench`` and CI). It fails on the 2.0 RTL.
* The layout uses the flow that run records 16 and 18 built and signed
  off on the 2.0 RTL: the tree stage's hold repair may use the platform's
  four RVT hold buffers (``HB1xp67`` to ``HB4xp67``, which the platform's
  don't-use list bars), the port buffers are kept out of that repair, and
  the ECO stage sizes a port buffer from 85% of the slew limit on. 2.0's
  flow, run first on the 2.1 RTL, left a scan output buffer at 0.327 ns
  against sign-off's 0.32 ns (run record 20).
* The interface and integration notes now state the ring's edges around a
  ring reset, the first leaf that uses a commit, the throughput condition
  in dedup bank probes (run record 19) and several rules they had left
  unstated.

What did not change: every other RTL file, the function, the ports and
their budgets, every latency, the 20 macros and their places, the outline,
the pins, the abstract, the scan chains and the supply straps.

Release run
-----------

The release run is one ``make signoff SIGNOFF_JOBS=8`` on a clean clone of
``bb8b113`` beside the locked files, with an empty build folder, an empty
environment and an empty home (``runs/20_release_2_1.rst``). It
synthesized the RTL, built the layout (9 minutes), wrote the abstract and
ran the sign-off command for 2 h 7 min, then the project's own checks. It
printed::

   SIGNOFF PASS lytham_tpk_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check comparing the figures with 2.0's (17 of 17). The
project's own checks passed: the layout report, the closure report, the
floorplan check, the route check, the scan shift of all 16 chains, the
four-state reset checks of the RTL and the final netlist, and the
ring-reset testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (release run on ``c83863e``)
     - 2.1 (release run on ``bb8b113``)
   * - Worst setup slack, func, SS
     - +7.2 ps
     - +23.1 ps (a lane's subtractor)
   * - Worst hold slack
     - +8.0 ps at FF
     - +9.5 ps at FF (a dedup bank queue into its read register)
   * - Hold cells
     - 7,510, 632.7 um²
     - 4,608, 362.2 um²
   * - Clock slew, port skew at SS
     - 34.3 ps, 17.6 ps
     - 28.0 ps, 19.9 ps (at most 60 ps and 41.7 ps)
   * - Static IR drop
     - 1.75% on ``VDD``, 1.66% on ``VSS``
     - 1.75% on ``VDD``, 1.66% on ``VSS``
   * - Power at TT on the workload
     - 229.0 mW
     - 227.8 mW (144.8 mW of it the macros' estimate)
   * - Testbench
     - 16 runs of the locked 1.1 bench at 0.833 ns
     - the same 16 runs, and the ring-reset testbench, 4 of 4 runs
   * - Coverage, mutants (all, control)
     - 99.9%, 99.9%; 90%, 85%
     - the same
   * - Synthesized cells, placed cells without fill, decap and taps
     - 145,357, 166,864
     - 144,652, 164,568
   * - SLVT cells, LVT share of the logic area
     - 0, 15.2%
     - 0, 17.1%
   * - Utilization of the L less macros and halos
     - 62.0%
     - 61.4%
   * - Abstract
     - equal to 1.1's
     - equal to 1.1's, byte for byte

Views
-----

``make views`` wrote the hand-off views from the release run's routed
database and its parasitics (GDS, abstract, both netlists, SPEF at SS, TT
and FF, constraints per mode and corner, and a timing model per corner,
each in a session of its own), after the sign-off command had finished,
and its check passed, 75 checks in 163 s on 8 threads. The abstract
equals the committed one, release 1.1's (1,538 pins with 4,493 shapes, 14
obstruction shapes). ``core_clk`` to ``blk_valid`` reads 574.6 ps at SS,
409.1 ps at TT and 314.3 ps at FF at the first point of each table
(574.7, 407.9 and 312.6 ps in 2.0). The mean ``core_clk`` arrival that
the constraints files carry, early and late, is 361.0 and 424.7 ps at SS,
259.9 and 304.3 ps at TT, and 202.0 and 235.4 ps at FF. Views are build
results and are not committed, except the abstract that integration
holds.

For the integrator
------------------

The integration notes' section "Release 2.1" gives what changes at the
cluster: the ring's behaviour around a ring reset, the hold buffers in the
netlist and the new views' figures.

Listed misses and open items
----------------------------

No sign-off check failed, and the pending list holds only its locked
``*`` row. What stays open:

* The layout uses the platform's four RVT hold buffers, which its
  don't-use list bars (2,415 cells). Sign-off passes with them.
* Mutant survivors 17 and 107 are visible at the ports, but the locked
  bench does not reach them, so the sign-off command's mutant check still
  counts them. The ring-reset testbench fails on 107; no test reaches 17.
  16, 23, 104 and 106 stand as in 1.x.
* The ECO stage extracts with the router, whose extraction differs from
  sign-off's by up to 18% on a net (run record 17). The port buffers'
  85% slew bound covers that so far.
* The throughput condition was measured at the reset configuration with
  full leaves only (run record 19).
* The fakeram macros have typical-only views, so paths through them,
  their power and the IR drop are estimates.
* ``make views`` is not part of ``make signoff``; it ran in the release
  clone after the sign-off command had finished.
