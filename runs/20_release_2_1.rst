Release 2.1: the ring's commit against a ring reset
===================================================

Cause
-----

The core masks the ring's commit toggle with its synchronized copy of
``ring_rst_q``, the ring's reset register, and ``u_ring`` is reset by that
same register. A commit sampled on the edge at which ``ring_rst_q`` rises
(the third ``ring_clk`` edge after ``ring_rst_n`` falls) was still taken:
the toggle moved and the commit went out on ``ring_out_commit`` on the
same edge as the mask's source rose. The two reach ``u_cfg`` through
separate two-flop synchronizers, each bounded only at one core period, so
the core could see either change first. In RTL simulation both arrive in
the same core cycle, the mask wins, and every leaf until the next commit
kept the old configuration although the commit had been passed on. In
silicon the outcome could go either way, copy by copy.

Fix
---

``ring_in_commit`` reaches ``u_ring`` gated with ``ring_rst``, the
synchronizer output one edge ahead of ``ring_rst_q`` (``0eaaf7d``). A
commit is now ignored and not passed on from the edge at which
``ring_rst_q`` rises, and every toggle change leads that rise by a ring
cycle at least. On release ``u_ring`` leaves reset one edge after
``ring_rst_q`` falls, so no pair launched on one edge remains. Shifts
cross nothing and are unchanged.

The ring-reset testbench (``tb/ring_reset_tb.sv``, ``make ring-reset``)
commits on each of edges 1 to 6 after the pin falls, at five phases of the
pin, with and without traffic, and runs four times: both synchronizers in
step, the toggle's 0.832 ns or 1.9 ns late, and the reset's 0.832 ns late,
each forced at the synchronizer's first stage. On the 2.0 RTL all four
runs fail: with the synchronizers in step or the toggle late, an edge-3
commit is passed on and not applied, and with the reset late it is
applied. On ``0eaaf7d`` all four pass (60 commit passes each, 20 taken on
edges 1 and 2, 40 ignored). A mutant whose ring stage takes its reset one
edge early fails the shift and release checks.

Layout runs
-----------

The first run was one ``make signoff SIGNOFF_JOBS=8`` on a clean clone of
``0eaaf7d`` with release 2.0's flow, beside the locked files, with an
empty environment and home. The ECO stage saw setup +12.4 ps and hold
+12.6 ps at its own extraction and no port buffer over the slew limit, and
changed nothing. Sign-off's electrical check then failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1269 s
           fail slew/func/SS: 1 pins over; worst scan_out_buffer_2/Y 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst scan_out_buffer_2/Y 0.3274 ns (at most 0.32)

This is the extractor difference of run record 17: the router's
extraction reads that net lighter than sign-off's. The run was stopped
after the power check (1,457 s), with every other check so far passing
(slack 36 of 36).

The flow of run records 16 and 18, which sizes port buffers from 85% of
the slew limit, was made the default (``bb8b113``), and the release run
is one ``make signoff SIGNOFF_JOBS=8`` on a clean clone of ``bb8b113``
under the same conditions. Its ECO stage sized six scan output buffers
(``scan_out_buffer_0`` to ``_5``) and routed their 12 nets again, at setup
+13.8 ps and hold +11.7 ps at its own extraction.

It ran from 14:34 to 17:01 UTC: synthesis and layout to the final DEF in
9 minutes, the sign-off command from 14:43 to 16:50 (2 h 7 min, set by its
exceptions audit), then the project's own checks. It printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1078 s
   PASS  slack        36 of 36 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 2575 s
   PASS  mutants      2 of 2 items passed, 2722 s
   PASS  exceptions   3 of 3 items passed, 7614 s
   PASS  clocks       16 of 16 items passed, 7615 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lytham_tpk_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The other checks passed as well: rebuilt (the abstract equals 1.1's),
lock, bench (16 of 16), coverage, equiv, lvs, gatesim (24 of 24), ir,
routing and power. The record check compared the figures with 2.0's in
``runs/signoff.csv``, which stays as 2.0's release run wrote it. The
project's own checks passed: the layout and closure reports, the
floorplan check, the route check, the scan shift of all 16 chains, the
four-state reset checks of the RTL and the final netlist, and the
ring-reset testbench (4 of 4 runs).

Final DEF, the same byte for byte in a CI rehearsal of ``26cc957``:

.. code-block:: text

   81dc21ef858fc88776d9616e0b0ecf980f2b3a1e04d0ad76436d3d301d10a3a0  final DEF

What else ran on the machine (15 cores): from 14:45 to 14:46 the
pictures; from 15:17 to 15:26 this layout's layout and closure reports on
sign-off's parasitics, one thread each; from 15:26 to 15:51 a CI
rehearsal of ``26cc957`` (8 threads, passed in 1,511 s); from 15:30 to
15:40 a first ``make views`` on 4 threads, whose check failed only because
the sign-off report did not yet exist; from 16:01 to 16:03 the seed sweep
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (release run, ``c83863e``)
     - 2.1 (release run, ``bb8b113``)
   * - Worst setup slack, SS
     - +7.2 ps (``blk_ready`` into the writer's queue head)
     - +23.1 ps (``g_lane[1]``'s subtractor)
   * - Worst hold slack
     - +8.0 ps at FF (``vtx_data[472]`` into the leaf input)
     - +9.5 ps at FF (a dedup bank queue into its read register)
   * - Hold cells (``make closure-report``)
     - 7,510, 632.7 um²
     - 4,608, 362.2 um² (2,415 of them ``HB1xp67`` to ``HB4xp67``)
   * - Behind the leaf input, behind the scan inputs
     - 3,429, 680
     - 2,101, 634
   * - Clock slew, port skew at SS
     - 34.3 ps, 17.6 ps
     - 28.0 ps, 19.9 ps (at most 60 ps and 41.7 ps)
   * - ``core_clk`` insertion and skew at SS (``make layout-report``)
     - 390 to 441 ps, 52 ps
     - 373 to 427 ps, 54 ps
   * - Power at TT on the workload
     - 229.0 mW, 268.1 nJ
     - 227.8 mW, 266.7 nJ
   * - Static IR drop
     - 1.75% ``VDD``, 1.66% ``VSS``
     - 1.75% ``VDD``, 1.66% ``VSS``
   * - Synthesized cells; placed cell area
     - 145,357; 26,276 um² (sign-off's figure)
     - 144,652; 26,225 um²
   * - LVT share of the logic area, utilization of the L
     - 15.2%, 62.0%
     - 17.1%, 61.4%
   * - Wire length
     - not recorded here
     - 1,365,700 um
   * - Mutants (all, control)
     - 90%, 85%; survivors 16, 17, 23, 104, 106, 107
     - the same

Testbench seeds
---------------

An earlier probe had reported failures of the locked bench's reset runs on
seeds outside the listed ones. On the 2.1 RTL, ``scripts/run_bench.sh``
ran ``resets`` with seeds 3 to 300, ``commits`` with 3 to 150, and
``backpressure`` and ``flip`` with 3 to 40, in six groups side by side:
522 runs, all passed.

Views
-----

``make views FLOW_THREADS=8`` in the release clone, after the sign-off
run (17:01 to 17:06), wrote the views from the release database and
sign-off's parasitics and checked them: 75 checks passed in 163 s, and the
abstract equals the committed one. ``core_clk`` to ``blk_valid`` is 574.6,
409.1 and 314.3 ps at SS, TT and FF.

Not checked
-----------

The ring-reset testbench runs on the RTL only, not on the netlists. Its
late synchronizers are forced at the first stage in simulation; no
timing-annotated simulation of the crossing was made. The sign-off
command's mutant check runs the locked bench alone, so it still counts
mutant 107 as a survivor, although the ring-reset testbench fails on it
in all four runs.
