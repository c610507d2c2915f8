Lytham-TPK release 2.0
======================

Release 2.0 is the 1.2 GHz speed grade of the 1.1 block: ``core_clk`` at
833 ps in function mode, with release 1.1's function, ports, port budgets,
outline, pins and abstract, so that the cluster's floorplan takes it in
place of 1.1 without change. It is signed off as its own level,
``lytham_tpk_1200`` (``signoff/lytham_tpk_1200.toml``), whose locked limits
are those of ``lytham_tpk`` with the function clock at 0.833 ns.

What changed
------------

* Format bit 2 (vertex merging off), an ECO in 1.1, is now part of the
  RTL, the reference model, the specification, the interface document and
  the cases, so that 2.0 builds from its own sources and the ordinary
  equivalence proof covers it.
* ``blk_ready`` reaches only a registered two-entry output queue in the
  writer and two registers of its own, no clock gate, counter or macro
  input (the specification's "Block writer" and "Changes for 1.2 GHz").
  A run of 1.1's RTL at 833 ps had failed by 53.2 ps there
  (``runs/10_baseline_833.rst``). The latency from a block taken inside to
  its first beat stays 6 cycles; the queue costs 546 registers net.
* The core's wait after a reset counts from the end of its own reset, so
  the readies come back 46 core cycles after a late ring reset release
  (83 in 1.1 at 833 ps, against the interface's 80).
* The RTL froze at ``fc829db``. Synthesis gives 145,357 cells with
  34,237 registers.
* The pins are placed from the committed abstract, release 1.1's
  (``views/lytham_tpk.lef``), every signal pin at its 1.1 place, layer and
  shape, and the sign-off run's ``rebuilt`` check holds the built abstract
  equal to it byte for byte.
* The ECO stage also sizes up a port buffer that breaks the slew limit
  (the scan outputs of chains 1 and 2 became BUFx3), and the final stage
  fails when the GDS merge misses a cell's LEF.

What did not change: the lanes, the fit loop (its accumulate and compare
still close in one cycle), the hash probe (six cycles from issue to local
index), every latency at the ports, the 20 macros and their places, the
scan chains' structure (16 chains, ``ring_clk`` flops on chain 15), the
resets and their minimum lengths in cycles, the configuration ring, the
supply straps and the outline.

Release run
-----------

The release run is one ``make signoff`` on a clean clone of ``c83863e``
beside the locked files, with an empty build folder, the layout on 8
threads and the sign-off command with ``-j 6 --record``. It synthesized
the RTL, built the layout (13 minutes), wrote the abstract and ran the
sign-off command for 4 h 45 min, which its clocks check set (the
single-threaded timing audit alone took 3 h 55 min), then the project's own checks. It printed::

   SIGNOFF PASS lytham_tpk_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the lock check passing and ``runs/signoff.csv`` renewed for
``lytham_tpk_1200`` (``record`` is not applicable under ``--record``).
The project's own checks passed: the layout report, the closure report,
the floorplan check, the route check, the scan shift of all 16 chains and
the four-state reset checks of the RTL and the final netlist
(``runs/14_release_2_0.rst``). The first whole sign-off run
(``runs/11_first_pass_833.rst``) had failed on two scan output buffers
over the slew limit, which the ECO stage now sizes up, and its timing
audit had run out of time; the configuration now gives it five times the
command's time-outs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release run on ``a4e2b50``)
     - 2.0 (release run on ``c83863e``)
   * - Verdict
     - ``SIGNOFF PASS lytham_tpk_eco1: 30 passed``
     - ``SIGNOFF PASS lytham_tpk_1200: 29 passed``; not applicable: frozen, antenna, levels, faults, record (figures written)
   * - Lock check
     - pass, 29 locked files
     - pass, 78 locked files and the pending list
   * - Core clock in function
     - 909 ps
     - 833 ps
   * - Worst setup slack, func, SS
     - +5.2 ps
     - +7.2 ps (``blk_ready`` into the writer's queue head)
   * - Worst hold slack
     - +6.2 ps
     - +8.0 ps at FF (a ``vtx_data`` bit into the leaf input)
   * - Clock slew, port skew
     - 28.4 ps, 16.6 ps
     - 34.3 ps, 17.6 ps (at most 60 ps and 41.7 ps)
   * - Static IR drop
     - 1.67% on ``VDD``, 1.59% on ``VSS``
     - 1.75% on ``VDD``, 1.66% on ``VSS``
   * - Power at TT on the workload
     - 217.7 mW
     - 229.0 mW
   * - Testbench
     - 12 of 12 runs, and the 4 runs of bit 2 as a second bench
     - the same 16 runs of the locked 1.1 bench at 0.833 ns, all passing;
       4.00 cycles per leaf
   * - Gate-level bench
     - 24 of 24
     - 24 of 24
   * - Coverage (lines, branches)
     - 99.9%, 99.9%
     - 99.9%, 99.9%
   * - Mutants (all, control)
     - 93% (28 of 30), 90% (18 of 20)
     - 90% (27 of 30), 85% (17 of 20)
   * - Placed cells without fill, decap and taps; hold cells
     - 164,986; 7,371
     - 166,864; 7,510
   * - SLVT cells, LVT share of the logic area
     - 0, 15.3%
     - 0, 15.2%
   * - Utilization of the L less macros and halos
     - 61.5%
     - 62.0%
   * - Abstract
     - equal to 1.0's
     - equal to 1.1's, byte for byte

Power
-----

The power check gives 229.0 mW at TT on the workload at 833 ps, against
217.7 mW at 909 ps in 1.1; the workload takes 268.1 nJ against 274.0 nJ,
since it ends sooner. The split: 144.8 mW in the 20 macros, 15.9 mW in the
clock tree, 39.2 mW in registers, 29.1 mW in combinational logic, and
2.6 mW of leakage within these. The macros' share is an estimate made of
two parts that the power check adds: 68.8 mW from the fakeram's
typical-only Liberty on the workload's activity, and the limits' stated
3 mW per 256x64 and 5 mW per 256x128 macro, 76.0 mW. Activity comes from a
run without cell delays, so glitch power is left out.

Views
-----

``make views`` wrote the hand-off views from the release run's routed
database and its parasitics (GDS, abstract, both netlists, SPEF at SS, TT
and FF, constraints per mode and corner, and a timing model per corner,
each in a session of its own) and its check passed, 75 checks in 620 s on
4 threads. The abstract equals the committed one, release 1.1's (1,538
pins with 4,493 shapes, 14 obstruction shapes). ``core_clk`` to
``blk_valid`` reads 574.7 ps at SS, 407.9 ps at TT and 312.6 ps at FF at
the first point of each table (587.2, 416.9 and 320.2 ps in 1.x). The mean
``core_clk`` arrival that the constraints files carry, early and late, is
381.9 and 448.3 ps at SS, 275.5 and 321.9 ps at TT, and 214.7 and 249.8 ps
at FF, with the tree's insertion at the registers from 390 to 441 ps at SS
(``make layout-report``). Views are build results and are not committed,
except the abstract that integration holds.

For the integrator
------------------

The integration notes' section "Release 2.0" gives what changes at the
cluster: the core clock of 833 ps, ``blk_ready`` into registers only,
the readies after a late ring reset, the power-up minimum of the core
reset (66 core cycles, 55 ns at 833 ps) and the power. The port budgets
are the same absolute times as in 1.1 (410 ps input delay, 455 ps output
delay from the mean clock arrival), so the cluster's own paths to and
from the block keep their timing. The outline, the notch, the pins, their
order, the abstract, the resets, scan and the supply straps are 1.1's.

Listed misses and open items
----------------------------

No sign-off check failed, and the pending list holds only its locked
``*`` row. What stays open:

* 7,510 hold cells against the plan's 5,000. Two early-clock trials broke
  the 41.7 ps port-skew bar at SS before they removed the stream inputs'
  cells at FF (``runs/12_input_lead.rst``); the platform's hold buffers
  gave 5,225 cells but left 2.2 ps of setup at the flow's extraction
  (``runs/13_hold_buffers.rst``) and are not in 2.0; run record 16 gives
  the sign-off command's electrical and slack checks on that layout, the
  port buffers that its hold repair took over, and a third trial that
  keeps them out (5,467 hold cells, setup +12.8 ps and hold +8.5 ps on
  sign-off's slack check), which ``make final NEXT_LAYOUT=1`` builds.
  A whole ``make signoff NEXT_LAYOUT=1`` signed that layout off
  (``runs/18_next_layout_signoff.rst``), but it is not this release,
  whose layout and views stay as released.
* Setup margin at SS is 7.2 ps and hold margin at FF 8.0 ps.
* Mutant survivors 17 and 107 are visible at the ports, but the locked
  bench does not reach them; 16, 23, 104 and 106 stand as in 1.x.
* The four runs of bit 2 stand as a second bench, since the sign-off
  bench takes at most twelve runs.
* The fakeram macros have typical-only views, so paths through them,
  their power and the IR drop are estimates; the drop is fed over the M9
  straps, not real bump positions.
* ``make views`` is not part of ``make signoff``; it ran in the release
  clone after the sign-off command had finished.
