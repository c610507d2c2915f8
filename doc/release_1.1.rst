Lytham-TPK release 1.1
======================

Release 1.1 is the block ``lytham_tpk`` with one functional change. Bit 2
of the ``format`` configuration byte, which release 1.0 only carried into
the block header, now turns vertex merging off: with it set, every valid
record of a leaf is its own canonical slot, whatever the hash table or the
codes hold. A decoder or a bring-up test then gets every record back in
its own slot, and a merge fault can be told from a packing fault. With the
bit at 0 the block behaves exactly as 1.0. The hash probe still runs in
its six cycles, a repeated id still takes the lower record slot, the
header still carries the whole format byte, and bits 7:3 are still
carried only. The interface document gives the bit's meaning in its
configuration table and its dedup section.

How it was built
----------------

The change is an ECO on the routed 1.0 database, and the 1.0 sources,
scripts and layout are unchanged: ``make final`` still rebuilds the 1.0
database, whose DEF and netlist equal the 1.0 release run's.

* ``eco/eco1.patch`` changes a copy of the RTL, the model, the cases and
  the testbench, which ``make eco-source`` writes under ``build/eco1/src``.
  In the RTL the bit acts after the dedup's output register.
* ``flow/eco1_function.tcl`` adds the change to the routed 1.0 database,
  one gate on each canonical slot bit where it feeds the strip former and
  seven buffers for the merge control, places the 76 new cells in the free
  rows with every 1.0 cell locked, and routes the 146 nets that it touched.
  The 1.0 ECO timing stage then runs on the extracted result. ``make eco``
  runs both as the final-report stage of a flow folder of its own.
* ``signoff/lytham_tpk_eco1.toml`` signs the ECO off with the same limits
  as 1.0, a ``[frozen]`` table that keeps the pins, pin order, outline,
  placement and clock tree of the 1.0 database, and the ECO's own goals.

Release run
-----------

The release run is one ``make signoff`` on a clean clone of ``a4e2b50``
beside the locked files, with an empty home folder and only the system
paths, the layout on 8 threads and the sign-off command with ``-j 6``. It
rebuilt the 1.0 layout and the ECO, and printed **SIGNOFF PASS** for
``lytham_tpk_eco1`` and for ``lytham_tpk``; the lock and record checks
passed in both, and every check of the project's own passed on both
layouts (``runs/09_eco_merge_off.rst``). Its ECO figures equal those of
the first 1.1 release run on ``43e5f97``, which the table gives, to the
last recorded digit. That first run's 1.0 half had stopped on a full disk
and was run again on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run, ``050819c``)
     - 1.1 (first release run, ``43e5f97``; the same on ``a4e2b50``)
   * - Verdict
     - ``SIGNOFF PASS lytham_tpk: 27 passed``
     - ``SIGNOFF PASS lytham_tpk_eco1: 29 passed``; not applicable:
       antenna, rebuilt, levels, faults, record (figures written). On
       ``a4e2b50``: ``30 passed`` (record 17 of 17), and
       ``SIGNOFF PASS lytham_tpk: 29 passed`` in the same run
   * - Lock check
     - not applicable (no locked files beside the clone)
     - pass, 29 locked files
   * - Frozen check and ECO goals
     - not applicable
     - pins, pin order, outline, placement and clock tree unchanged; 76
       cells added, 0 removed, 0 resized, 0 moved, 146 nets routed again
   * - Worst setup slack, func, SS
     - +5.5 ps
     - +5.2 ps
   * - Worst hold slack, FF
     - +6.2 ps
     - +6.2 ps
   * - Clock slew, port skew
     - 28.4 ps, 16.6 ps
     - 28.4 ps, 16.6 ps
   * - Static IR drop
     - 1.67% on ``VDD``, 1.59% on ``VSS``
     - 1.67%, 1.59%
   * - Power at TT on the workload
     - 217.7 mW
     - 217.7 mW
   * - Testbench, gate-level bench
     - 12 of 12 runs, 24 of 24
     - 12 of 12 runs and the 4 runs of bit 2 as a second bench, 24 of 24
   * - Coverage (lines, branches)
     - 99.9%, 99.9%
     - 99.9%, 99.9%
   * - Mutants (all, control)
     - 93% (28 of 30), 90% (18 of 20)
     - 93% (28 of 30), 90% (18 of 20)
   * - Throughput without splits
     - 4.00 cycles per leaf
     - 4.00; 4.00 with merging off (reported only)
   * - Placed cells, hold cells
     - 164,910, 7,371
     - 164,986, 7,371
   * - SLVT cells, LVT share of the logic area
     - 0, 15.3%
     - 0, 15.3%

Power
-----

Both runs split the 217.7 mW the same way: 139.3 mW in the 20 macros, 15.1 mW
in the clock tree, 36.1 mW in registers, 27.2 mW in combinational logic and
2.6 mW of leakage. The macros' share is an estimate made of two parts that
the power check adds: 63.3 mW from the fakeram's typical Liberty on the
workload, and the limits' stated 3 mW per 256x64 and 5 mW per 256x128
macro, 76.0 mW for the twelve and eight of them. (Earlier versions of
these notes named only one part or the other; the sum of the power
check's instance table, 141.7 mW, and its total, 217.7 mW, differ by
exactly the 76.0 mW.)

For the integrator
------------------

Software that leaves format bit 2 at 0 sees the 1.0 block. Software that
set the bit under 1.0, where it was carried only, must clear it to keep
merging. The cluster keeps the 1.0 abstract: the ECO layout's abstract
equals it pin for pin and shape for shape (1,538 pins with 4,493 shapes,
14 obstruction shapes). The netlists, GDS, parasitics, constraints and
timing models of 1.1 replace 1.0's; ``make views`` writes them into
``build/eco1/views/``. In the 1.1 release clone they were written from
the ECO layout and its own sign-off run's parasitics and passed the views
check (75 items); the ECO's ``blk_valid`` clock to output is 587, 417 and
320 ps at SS, TT and FF, as in 1.0. The clone's commit compared the
abstract with 1.0's views, which its stopped 1.0 half had not written, so
the comparison was run against an abstract written from the 1.0 database
by the views' layout step, which ``make views`` does from ``eef0e28`` on.

Listed misses
-------------

No sign-off check failed and ``signoff/pending`` is empty. Besides the
1.0 misses, which stand unchanged (hold cells over the plan, a setup
margin of a few picoseconds, four argued mutants, typical-only macro
views, no metal fill, no LVT power recovery), release 1.1 has these:

* The sign-off command's bench check takes at most twelve runs, so the
  four runs of bit 2 run in its coverage and mutant checks and in
  ``make eco-bench``, not in its bench check.
* No direct proof of the ECO layout against the patched RTL was found;
  it is proved against the ECO's synthesis by sign-off, and that
  synthesis against the patched RTL by ``make eco-equivalence``.
* The proof against the 1.0 RTL with merging on ties the patch's one
  input in a copy of the netlist, because the equivalence checker holds
  only ports.
* ``make views`` is not part of ``make signoff``: the 1.1 views were
  written and checked in the clone of ``43e5f97``, not again in the clone
  of the release run on ``a4e2b50``.
