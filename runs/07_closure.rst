Closure at the frozen outline
=============================

The first full pass (``06_full_pass``) ended on one electrical miss, with
the four-state reset check of the final netlist failing and thin margins.
This record takes each class of miss in turn, on the outline that was set
at RTL freeze, up to the closing run. The development builds named here
ran ``make final`` on 6 threads; the closing run rebuilt the same layout
from a clean checkout on 8, and the ECO stage of both printed the same
slacks.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - What changed
   * - ``o1``
     - 935ae9d
     - new outline, port buffer guard (first form)
   * - ``o4``
     - b16090b, no second tap choice
     - ECO stage, writer's ready register clocked at the mean
   * - ``dl5``
     - b16090b
     - macro taps chosen again at global routing, lead aimed at SS
   * - ``dl6``, closing run
     - 050819c
     - lead aimed at FF, macro buffers never taken as taps

Outline
-------

``flow/outline.tcl`` now starts from two figures of the frozen netlist's
routed layout (``full4``): 26,699 um² of logic and taps and 26,025 um² of
macros with their 2 um halos. For 62% use of the L's free area the box
may hold at most 84,253 um²; on the grids that gives 290.304 x 289.44 um
(84,026 um², under the 84,300 of the limits), the notch from x = 174.528
and y = 159.84 um, and an L of 69,021 um². The floorplan check holds the
die to ``flow/outline.mk`` and passed on every build. Global routing
ended with 22 edges over their adjusted capacity, all with free tracks,
and detailed routing with no violation. At routing the logic and taps
fill 61.4% of the L less macros and halos (``dl6``, layout report), under
the 62% of the sizing because hold repair needed 4,300 fewer cells than
in ``full4``.

Port buffers
------------

Timing repair after the clock tree replaces some port buffers. On the new
outline seven ports (``scan_in[0]``, ``scan_in[3]``, ``scan_in[4]``,
``vtx_data[488]``, ``[502]``, ``[510]``, ``[511]``) met inverters
directly. ``flow/port_buffers.tcl`` runs after that repair, buffers a
port whose net meets anything but a buffer, and keeps every port buffer
from later repair. Its first form moved the port onto a new net, so the
netlist named two nets after the port, and sign-off's structure check
failed on ``o1``:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 88 s
           fail undriven: 7 undriven nets and pins ... port_buffer_0.A, ...
           fail drivers: 7 nets with drivers that can fight ...: scan_in[0], ...

The port now keeps its net and the cells move to the buffer's. On
``dl5``, ``structure`` passed 6 of 6 and ``electrical`` 13 of 13, and the
pending row was removed. The ECO stage checks the ports again on the
routed database and found none without a buffer.

Four-state reset at power-up
----------------------------

At power-up no flip-flop is known, and a 16-cycle core reset ends before
the ring's reset has come through the ring's synchronizer (three ring
cycles, 30 ns) and the core's copy of it, so ``u_cfg`` took in the
unknown. The interface now gives a power-up minimum for ``core_rst_n`` of
6 ring cycles after ``ring_rst_n`` falls (66 core cycles), a margin of
about two. The bench's power-on reset and the reset check's default
moved to 66 cycles; the other reset runs stay at 16 core and 8 ring
cycles, since from a running state the core's copy is known and a late
ring reset restarts ``u_cfg``'s wait. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (16 cycles)
     - After (66 cycles)
   * - ``make reset-x`` (RTL)
     - pass
     - pass
   * - ``make reset-x-netlist`` (final netlist)
     - fail, ``vtx_ready`` unknown on 183 of 190 edges
     - pass (``o1`` and the closing run)
   * - bench, 12 runs
     - pass
     - pass

The netlist check now runs in ``make ci``.

Macro clock lead and hold cells
-------------------------------

``make closure-report`` counts the hold cells by the class of endpoint
they feed and gives each macro's lead against the registers that drive
it. On the layout of ``06_full_pass`` the macros took 5,721 of 11,678
hold cells, and at FF the lead on their drivers was -3.2 ps on average,
with 12 macros behind. Two causes showed. The tap was chosen on
placement parasitics, which left some macros 20 to 50 ps off once
routed, and the 50 ps was aimed for at SS, while hold is judged at FF,
where the tree's delay shrinks by about half and the macro's own wire
does not.

The fix has three parts. Before global routing each macro's tap is
chosen again on global-route parasitics, each try routed incrementally;
the macro's buffer moves next to its tap, since a long stub on a trunk
net delayed the registers below it (the first try of this, with the
buffer at the macro, added 970 hold cells). Both choices aim for 50 ps
at the fast corner. The macros' own buffers are no taps.

.. list-table::
   :header-rows: 1

   * - Build
     - Lead at SS (drivers)
     - Lead at FF (drivers)
     - Macro hold cells
     - All hold cells
   * - ``06_full_pass``
     - -16.7 to +56.3 ps
     - -35.6 to +19.1 ps, 12 behind
     - 5,721
     - 11,678
   * - ``dl5``
     - +21.7 to +77.9 ps
     - -14.4 to +30.6 ps, 4 behind
     - 4,404
     - 11,123
   * - ``dl6``
     - +47.2 to +162.5 ps
     - +20.1 to +72.4 ps, 0 behind
     - 715
     - 7,371
   * - release run (sign-off's extraction)
     - +44.6 to +162.3 ps
     - +15.2 to +71.9 ps, 0 behind
     - 715
     - 7,371

A third try left hold to global routing alone (the tree stage repairing
setup only), on the view that its parasitics come nearer the extracted
ones: it ended with 7,796 hold cells against 7,371 and was not kept.

The macros are now about 100 ps ahead at SS. The paths into them keep
260 ps of setup, and reads gain the lead. Of the 7,371 hold cells left,
3,441 pad ``u_leaf_input``'s stream registers, 1,832 of whose 1,844
endpoints start at an input port: the interface's minimum input delay is
0, counted from the mean arrival, with 5% derates on the whole clock path
and no common path to credit, so those registers need about 20 ps of data
delay whatever the tree does. The writer (1,102), the packer (720), scan
inputs (712) and the dedup (500) follow, with a mean skew of +2 to
+9 ps. The 5,000 of the plan is not reached, and the input-port class is
the reason.

Setup
-----

On ``o1`` sign-off missed setup at SS by 5.7 ps, ``blk_ready`` to
``u_writer.in_ready_q``, while the flow's final report read +5.5 ps.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1170 s
           fail setup/func/SS: -0.005673 ns (at least 0), blk_ready to u_writer.in_ready_q$_DFF_P_/D

The worst 40 endpoints were all ``blk_ready`` into the writer (its ready
register, its clock gate and the output register's enables), followed by
the lanes' subtract and multiplier paths at +14 ps. ``blk_ready`` has
499 ps after its 410 ps budget, counted from the mean arrival, and
reaches ``in_ready_q`` through nine levels of the writer's ready logic.
That register's clock leaf sat 40 ps ahead of the mean. The tree stage
now puts a buffer on its clock pin, which brought it from -16.9 to
+12.8 ps against the mean at placement; its own paths to the packer's
clock gates keep about 160 ps.

The flow read the miss as a pass because the port budgets follow a
reference register near the mean, and the flow chose it on placement
parasitics with both corners loaded, while sign-off chooses it on the
extracted layout at one corner. The ECO stage reads the constraints
again after its extraction: on ``o1`` it then read -4.0 ps against
sign-off's -5.7, and its setup margin of 5 ps covers the difference.

ECO stage
---------

``flow/eco.tcl`` runs on the routed database ahead of the final report.
It extracts as sign-off does (the same rules and cut resistances), reads
the parasitics into each corner, reads the constraints again, and repairs
what is under 4 ps of hold or 5 ps of setup, and any port without its
buffer. New and resized cells alone are placed again, and only their
nets are routed again. On ``dl6`` and the closing run it changed:

.. code-block:: text

   before: worst setup -5.2 ps, worst hold 10.8 ps (extracted, each corner)
   ports meeting logic without a buffer: 0
   resized _241147_ AO32x1_ASAP7_75t_L -> AO32x2_ASAP7_75t_R
   resized rebuffer15515 BUFx4_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L
   resized hold30912 BUFx4_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
   changed: 0 cells added, 3 resized, 9 nets routed again
   after: worst setup 5.6 ps, worst hold 10.8 ps (extracted, each corner)

The incremental detailed route ended with no violation. With a 12 ps
hold margin forced on the ``o1`` database, the stage added 1,005 cells,
resized 137, routed 2,168 nets again in about a minute and raised hold
from 9.3 to 14.5 ps, which shows the repair path at work.

Mutants
-------

Control mutant 97 (``blk_ready`` inverted as the select of the writer's
next ready) let the writer take a block only with an empty queue while
the output stalls. The back-pressure runs now hold ``blk_ready`` low from
the start of their first pass and require the writer's 128 blocks inside
before the inputs stop; the mutated copy stopped at 24 blocks and failed
both runs, the design at 149 and 148. The control draw went from 17 to 18
of 20. Mutants 16, 23, 104 and 106 change no output for any input that
the interface allows, which the specification's verification section
argues case by case; mutated copies of each passed all 12 runs.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``050819c`` with an empty home folder, from 07:58 to 09:39 (101 minutes:
synthesis and layout on 8 threads, then the sign-off command with
``-j 6``, then the project's own checks). The layout came out as on
``dl6``, and its ECO stage printed the same lines. The clone had no locked
limits beside it, so the lock check read N/A there;
``signoff run --only lock`` in the working tree passed on the same limits.
The verdict lines, shortened (the notes and the lock line are left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  crossings    6 of 6 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  parasitics   3 of 3 items passed, 872 s
   PASS  electrical   13 of 13 items passed, 872 s
   PASS  slack        36 of 36 items passed, 878 s
   PASS  corners      11 of 11 items passed, 878 s
   PASS  macros       11 of 11 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 983 s
   PASS  power        4 of 4 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  gatesim      24 of 24 items passed, 1860 s
   PASS  routing      6 of 6 items passed, 1921 s
   PASS  drc          3 of 3 items passed, 2938 s
   PASS  mutants      2 of 2 items passed, 3090 s
   PASS  exceptions   3 of 3 items passed, 4696 s
   PASS  clocks       16 of 16 items passed, 4697 s
   PASS  constrained  19 of 19 items passed, 4698 s
   PASS  sdc          21 of 21 items passed, 4699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lytham_tpk: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Then ``layout_report: PASSED``, ``closure_report: PASSED``,
``check_floorplan: PASSED``, ``SCAN SHIFT PASS`` (16 chains) and
``RESET X PASS`` on the RTL and on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``06_full_pass`` (``full4``)
     - Release run
   * - Worst setup slack, func, SS
     - +10.3 ps
     - +5.5 ps (``blk_ready`` to ``u_writer.in_ready_q``)
   * - Worst hold slack, FF
     - +6.2 ps
     - +6.2 ps
   * - Flow's own reading (ECO stage, extracted)
     - +1.6 ps setup (final report)
     - +5.6 ps setup, +10.8 ps hold
   * - Clock slew, port skew
     - 28.1 ps, 43 ps
     - 28.4 ps, 16.6 ps
   * - Static IR drop
     - 1.68%
     - 1.67% (VDD), 1.59% (VSS)
   * - Power at TT on the workload
     - 216.9 mW
     - 217.7 mW
   * - Mutants (all, control)
     - 93%, 85%
     - 93%, 90%
   * - Coverage (lines, branches)
     - 99.9%, 99.9%
     - 99.9%, 99.9%
   * - Die area
     - 86,295 um²
     - 84,026 um²
   * - Logic and taps, share of the L less macros and halos
     - 59.6%
     - 61.4%
   * - Hold cells
     - 11,678
     - 7,371
   * - LVT share of the logic area, SLVT cells
     - 13.6%, 0
     - 15.3%, 0

The flow's own reading of setup agrees with sign-off's within 0.1 ps and
of hold within 4.6 ps. The worst setup endpoints at SS are still the
``blk_ready`` paths into the writer (68 of the worst 200, from +5.5 ps),
then paths from the leaf input into the lanes (+13.2 ps) and the lanes'
own subtract and multiplier paths (+20.0 ps); these last run 17 to 24
cells deep with almost no wire, so they are logic depth, not placement.
Sign-off's rtl check settled 9 of 103,614 compare points on 20,000 random
cycles rather than a proof; its equiv check proved the netlist in full.
