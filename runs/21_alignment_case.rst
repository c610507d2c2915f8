The subtractor's shift cap, and the own case of exponent gaps
=============================================================

The quantizer's subtractor (``tpk_fp_sub``) aligns the smaller operand by
the exponent gap, capped at 31 from bits 7:5 of the gap: ``ahead_shift``
where the coordinate has the larger exponent, ``behind_shift`` where the
box minimum has it. A cap read from bits 6:5 alone shifts a gap of 128 to
159 by the gap less 128, and adds to, or takes from, the difference a
large part of the smaller operand. This record gives what the held runs
see of such a fault, and the own case that shows it.

The held cases
--------------

Counted with the model over the records of every held case (each
coordinate with its leaf's box minimum, both normal numbers, with a
positive difference), on ``54bdc2b``: no pair lies 128 or more binades
apart, two lie 32 to 63 apart and one 64 to 95, all with the coordinate
the larger. The count was made once, from the generator's leaves, and is
not a target of the Makefile.

Faults
------

Two faults, each a patch of one line in ``tests/faults/`` that the
sign-off configuration plants:

.. list-table::
   :header-rows: 1

   * - Fault
     - Line
     - Change
   * - ``fp_sub_behind_cap``
     - 70
     - ``behind[7:5]`` read as ``behind[6:5]``
   * - ``fp_sub_ahead_cap``
     - 69
     - ``ahead[7:5]`` read as ``ahead[6:5]``

Each was applied to a copy of ``404beb3`` (whose RTL, testbench and
cases ``c9ea665`` keeps) and the held bench's twelve
runs and the own case's run made with ``scripts/run_bench.sh`` at 0.833
ns:

.. code-block:: text

   fault               held runs     alignment run
   fp_sub_behind_cap   12 pass       FAIL, first at leaf 1 of the case
   fp_sub_ahead_cap    12 pass       FAIL, first at leaf 23 of the case

With ``fp_sub_behind_cap`` the first leaf with such a gap (leaf 1, x and
y) packs into two blocks instead of one, and the bench's block count
slips from there, so the following leaves fail too; the bench stops at
eight errors. With ``fp_sub_ahead_cap`` the leaves of gaps 128 to 151
(leaves 23 to 29, x and y) each fail on its own block, and leaf 23 again
under the second configuration. The leaf of gap 152 passes: a shift of 24
moves only the guard and sticky bits, which leave the truncated
difference as it was; the case's README says that a shift of 23 or less moves it.

The own case
------------

``alignment`` in ``tests/own_cases/`` (its README gives the leaves):
42 leaves under two configurations, 83 blocks, with coordinates 24 to 253
binades from the box minimum in both orders, with signs that differ and
agree, and each difference one unit from a code change. The generator's
checks were each seen to fail once on a bad input: rounding points moved
(a low byte of 0x40) fail "one unit does not change code", a gap of 12
fails "the smaller operand shows in the difference", smaller operands
with a fraction of zero fail "the smaller operand's fraction is zero",
and a gap left out fails "gaps not reached". ``make cases-check`` fails
on a changed line of the committed folder.

On the unchanged RTL the run passes (``make own-cases`` on ``e330128``,
0.10 s of simulation: 84 leaves sent, each of the 42 under each
configuration, and 125 blocks checked). It stands in the sign-off configuration's second bench,
which the coverage and mutant checks run, and the two faults stand as
``[[fault]]`` entries whose command is ``make own-cases``, so that the
sign-off command's fault check plants each in a copy of the project and
requires the run to fail.

Sign-off's function checks
--------------------------

``make bench-signoff`` in the CI rehearsal of ``c9ea665`` (a clean clone
outside the project's folder, with an empty home and the system paths):

.. code-block:: text

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 577 s
   PASS  faults       2 of 2 items passed, 178 s

The fault check's items read "the command exited with 2 and printed
'BENCH FAIL'" for both faults. Coverage stays at 99.9% of lines and
branches, and the mutant draw at 90% (27 of 30) over all modules and 85%
(17 of 20) in control logic, with the same six survivors (16, 17 and 23;
104, 106 and 107): none of them lies in the subtractor, and the new run
catches none of them. The lock check had nothing to compare in the clone, which has
no locked files beside it (not applicable); in the project's own folder an
earlier run of the same checks on the working tree passed it (3 of 3).
