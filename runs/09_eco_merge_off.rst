Release 1.1: vertex merging off, as an ECO
==========================================

Release 1.1 gives format bit 2 a meaning: with it set, no two records of a
leaf merge and every valid record is its own canonical slot. The change is
made the way a block is changed after hand-off. The 1.0 sources, scripts
and layout stay as they are (``make final`` still rebuilds the 1.0
database, byte for byte the release layout's DEF and netlist), the change
to the RTL, the model and the tests is ``eco/eco1.patch``, applied to a
copy under ``build/eco1/src`` by ``make eco-source``, and the layout change
is a script on the routed 1.0 database, ``flow/eco1_function.tcl``, run by
``make eco``.

Where the patch goes
--------------------

The dedup decides merges in two places (within a beat at stage 2, and
from the table reads at stage 6) and keeps the result in its context
registers until the leaf leaves through one output register,
``leaf_q``. The change could go at the merge decisions, but then the bit
would be needed at both of them and in the context registers' loads in
between. It goes after the output register instead: with merging off, the leaf's canonical slot
``s`` reads ``s``. The configuration only changes while the pipeline is
empty, so the bit is steady whenever a leaf is in the register. In the
RTL that is one ``always_comb`` in ``tpk_dedup.sv`` and one port wired
from ``cfg.format[2]``.

In the netlist each of the 64 canonical slot bits leaves ``leaf_q`` as the
inverted output of a scan flip-flop. That net feeds the register's own
hold path, the next flop's scan input and two loads in the strip former
(the two entries of its slot array). The script traces each load to the
registers it reaches, leaves the hold path and the scan chain on the old
net, and puts one gate between the register and the strip former's loads:
an OR with "merging off" where the slot's own bit is 0 on the inverted
net, an AND with "merging on" where it is 1. Where a repair buffer or an
inverter feeds both the hold path and the strip former, the gate goes one
level further on, which took a second gate for five of the bits.

.. list-table::
   :header-rows: 1

   * - Added cells
     - Count
     - Purpose
   * - ``AND2x2`` and ``OR2x2`` (RVT)
     - 33 and 36
     - the canonical slot bits, 69 gates for 64 bits
   * - ``BUFx4`` repeaters
     - 3
     - the merge control over 197 um from the configuration register
   * - ``BUFx4`` and ``INVx4`` local drivers
     - 2 and 2
     - 16 to 18 gates each
   * - Total
     - 76
     - goal: at most 100

Format bit 2 is the configuration register ``u_cfg.cfg_q[10]``, whose
inverted output reads 1 while merging is on. Its net gained one load, the
first repeater. The new cells were placed at their loads and legalized
into the free rows with every start cell locked; fillers were taken out
and put back. Then only the nets whose pins changed (146) were routed
again, with no router violation, and the 1.0 ECO timing stage ran on the
extracted result.

Timing before and after
-----------------------

The flow's ECO timing stage, run on the extracted ECO layout, read the
same worst slacks as on the 1.0 layout (setup +5.6 ps, hold +10.8 ps,
each corner on its own parasitics) and changed nothing. The new paths
have room: the merge control is quasi-static and comes from a register
that changes only with the pipeline empty, and the strip former's slot
array captures the canonical slots one cycle after the dedup's output
register. Sign-off's figures on the two layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run, ``050819c``)
     - 1.1 (first release run, ``43e5f97``; the same on ``a4e2b50``)
   * - Worst setup slack, func, SS
     - +5.5 ps (``blk_ready`` to the writer's ready register)
     - +5.2 ps (the same path)
   * - Worst setup slack, func, FF
     - +210.6 ps
     - +210.7 ps
   * - Worst hold slack, func, SS
     - +15.3 ps
     - +15.2 ps
   * - Worst hold slack, func, FF
     - +6.2 ps (a writer macro's address)
     - +6.2 ps (the same path)
   * - Clock slew, port skew (SS)
     - 28.4 ps, 16.6 ps
     - 28.4 ps, 16.6 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.67%, 1.59%
     - 1.67%, 1.59%
   * - Power at TT on the workload
     - 217.7 mW
     - 217.7 mW
   * - Placed cells (sign-off's count)
     - 164,910
     - 164,986
   * - Hold cells
     - 7,371
     - 7,371
   * - Utilization of the L less macros and halos
     - 61.4%
     - 61.5%

The 0.3 ps lost on the worst setup path is on a path that the ECO did not
touch. Its cause was not looked into; it is within the record check's 2%
of the period.

What the frozen check counted
-----------------------------

Sign-off's frozen check compared the ECO layout with the 1.0 final DEF
and kept pins, pin order, outline, placement and clock tree, each with
0 changes. It counted 76 cells added, 0 removed, 0 resized, 0 moved and
146 nets routed again, which meets the ECO's goals (at most 100 cells
added, no start cell moved, at most 1,000 nets routed again). The
``[frozen]`` table names no exception: a first configuration excepted the
filler cells, and the check failed because they came back unchanged.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 580 s
   PASS  goals        5 of 5 items passed, 0 s
           cells_added: 76 (at most 100)
           cells_moved: 0 (at most 0)
           nets_rerouted: 146 (at most 1000)

Equivalence
-----------

The sign-off command proved the ECO layout against the ECO's own
synthesis of the patched RTL (equiv, every register and output), and its
rtl check compared the layout with the patched RTL, with 10 of 103,614
compare points settled on 20,000 random cycles. The project's own proofs:

* The ECO's synthesis against the patched RTL: proved in 32 s.
* The ECO layout against the 1.0 RTL with merging held on: the
  equivalence checker holds only ports, and format bit 2 is a register,
  so a copy of the layout netlist has the patch's one input (the first
  merge control repeater) tied to 1. Proved in 32 s. With the tie at 0
  (merging off) the same proof was not found (checked once, 550 s).
* The ECO layout directly against the patched RTL, with the hints of
  either synthesis, ended undecided twice after the 600 s budget ("no
  relation between the registers was found"). It is not part of
  ``make eco-equivalence``; the first two proofs and sign-off's equiv
  check stand in for it.

Testbench
---------

The patched bench keeps 1.0's twelve runs and adds four. The sign-off
command takes at most twelve runs in a bench, and with sixteen its design
check failed (``fail bench/runs: 16 runs (at most 12)``), so the four
stand in the ECO's sign-off configuration as a second bench of the same
top. Its coverage and mutant checks run them; its bench check does not,
and ``make eco-bench`` runs all sixteen. Every run passes on the patched
RTL. On the 1.0 RTL the twelve old runs pass and the four new ones fail,
each at the first leaf under a configuration with bit 2 set.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Result
   * - ``nomerge``
     - 100 leaves with repeated codes in one beat and across beats,
       under three pairs of configurations that differ only in bit 2;
       some leaves split only because nothing merged
     - pass
   * - ``nomerge_sustained``
     - the workload's leaves with bit 2 set
     - pass, 4.00 cycles per leaf (reported, no target)
   * - ``flip``, ``flip +seed=2``
     - 24 commits that flip bit 2 while traffic runs, 12 each way
     - pass

Five 1.0 case folders had bit 2 set in the format tags that tell their
configurations apart. Under 1.1 those vectors would be wrong, so the
patched cases give those tags bit 2 at 0, and only the format byte of
their ``cfg.hex`` and of their block headers changes. The workload and
splits folders are unchanged.

Release run
-----------

The release run is ``make signoff`` on a clean clone of ``a4e2b50``
beside the locked files, with an empty home folder and only the system
paths, the layout on 8 threads and sign-off with ``-j 6``. It ran in one
piece, from 23:13 to 05:38 UTC, and compared its figures with
``runs/signoff.csv`` (no ``--record``). The two layouts took 15 minutes, the ECO's
sign-off 166 minutes and the 1.0 sign-off 173 minutes, against 86 and 93
in the first release run (its clocks check, which ends last, took
9,934 s and 10,389 s against 5,139 s and 5,602 s). The final DEF files have these
SHA-256 sums:

.. code-block:: text

   fd04502795ad6de479a3eb6466b27dfbf4c74d92fd1f1a3bae628156f81c681c  1.0
   ba72de6964d71c5a3a374c1f33c3450b8e26a497d01fab9fb8aad3e6dfc51975  ECO

The ECO's sign-off ran first:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 637 s
   PASS  frozen       5 of 5 items passed, 835 s
   PASS  slack        36 of 36 items passed, 1642 s
   PASS  mutants      2 of 2 items passed, 5156 s
   PASS  drc          3 of 3 items passed, 5788 s
   PASS  clocks       16 of 16 items passed, 9934 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lytham_tpk_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equalled the first release run's (setup +5.236 ps,
hold +6.201 ps, 217.71 mW, 1,378,498 um of wire, 26,247 um² of cells),
and so did the others: clock slew 28.4 ps, port skew 16.6 ps, IR drop
1.67% and 1.59%, mutants 93% (28 of 30) and 90% (18 of 20) with the
survivors 16, 23, 104 and 106, coverage 99.9% of lines and of branches
(694 of 695), gatesim 24 of 24, and the same power split. The project's
own checks on the ECO layout all passed: layout report (0 SLVT, LVT 15.3%
of the logic area, 61.5% of the L), closure report (7,371 hold cells),
route check (0 router violations, flow slack +5.6 ps and +10.8 ps), the
proof of the ECO's synthesis against the patched RTL (49 s) and of the
ECO layout against the 1.0 RTL with merging held on (53 s), scan shift of
all 16 chains (33,692 flops) and the four-state reset check of the ECO
netlist.

Then the 1.0 sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  slack        36 of 36 items passed, 2316 s
   PASS  mutants      2 of 2 items passed, 5305 s
   PASS  clocks       16 of 16 items passed, 10389 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lytham_tpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its recorded figures equalled the 1.0 release run's in ``runs/signoff.csv``
(setup +5.478 ps at SS, hold +6.202 ps at FF, 217.71 mW, 26,240 um² of
cells, 1,378,018 um of wire), well inside the record check's 2%; mutants
93% and 90%, coverage 99.9% of lines (1,664 of 1,666) and branches (692 of
693). The 1.0 own checks that followed all passed: layout report (0 SLVT,
LVT 15.3% of the logic area, 61.4% of the L), closure report (7,371 hold
cells), floorplan check, scan shift of the final netlist and the four-
state reset checks of the RTL and the final netlist.

The run's own log ends ``make signoff exit 0``. Its ECO views were not
written again: ``make views`` is not part of ``make signoff``, and the
views in this record come from the clone of ``43e5f97`` below, whose ECO
layout gave the same recorded figures.

First release run, on 43e5f97
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``43e5f97`` beside the locked files, with an empty home folder, the
layout on 8 threads and sign-off with ``-j 6``. The 1.0 layout came out
equal to the 1.0 release run's (DEF and netlist), and the ECO's sign-off
ran first:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 961 s
   PASS  frozen       5 of 5 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 3703 s
   PASS  clocks       16 of 16 items passed, 5139 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lytham_tpk_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Mutants 93% (28 of 30) and 90% (18 of 20), with the survivors 16, 23, 104
and 106 of 1.0; coverage 99.9% of lines (1,669 of 1,671) and branches
(694 of 695); gatesim 24 of 24. The project's own checks on the ECO
layout all passed: layout report (0 SLVT, LVT 15.3% of the logic area),
closure report (7,371 hold cells, as 1.0), route check (0 router
violations, flow slack +5.6 ps and +10.8 ps), both equivalence proofs
(30 s and 33 s), scan shift of all 16 chains and the four-state reset
check of the ECO netlist.

The 1.0 half of that run did not finish. The disk filled while its
sign-off ran, so its crossings, drc and equiv checks ended in errors (an
ABC run left no answer), and the run was then lost with the shell that
had started it. Once space was freed, the 1.0 half ran again in the same
clone: ``signoff run signoff/lytham_tpk.toml -j 6`` and then the 1.0 own
checks, as the second half of ``make signoff`` runs them. Its record
check compared the 1.0 figures with the 1.0 release run's and found all
17 within 2%:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  clocks       16 of 16 items passed, 5602 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lytham_tpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.0 own checks that followed (layout report, closure report,
floorplan check, scan shift, four-state reset of the RTL and the final
netlist) all passed, but not in one uninterrupted ``make signoff``; the
run on ``a4e2b50`` above is that run.

A note on power: run record 06 said the macros counted "by their stated 3
and 5 mW", and this note first said that was wrong and that the power
check takes them from the fakeram's typical Liberty alone. Both were half
right: the check adds the limits' stated 76.0 mW to the 63.3 mW that the
typical Liberty gives on the workload (the instance table sums to
141.7 mW against the check's 217.7 mW). The macros take 139.3 mW of the 217.7 mW,
next to 15.1 mW in the clock tree, 36.1 mW in registers, 27.2 mW in
combinational logic and 2.6 mW of leakage (both release runs).
