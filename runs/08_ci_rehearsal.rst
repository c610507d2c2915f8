CI rehearsal after the release
==============================

CI was rehearsed on commit ``c1f12ac`` from a clean clone, with an empty
home folder and only the system paths, so that the system Python (3.13)
ran the checks. Two faults showed.

The first attempt stopped before any check: the system Python refuses
``pip install`` into itself (externally managed), so ``.ci/run`` could not
get pytest. It now installs ``python3-pytest`` from apt when pip refuses.

The second attempt ended in the sign-off command's mutant check, in the
run with no mutant on, which must pass before any mutant is judged. Every
one of the 12 bench runs failed there, while the same runs passed on the
RTL in the bench check a minute earlier:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   ERROR mutants      0 of 1 items passed, 90 s
           error run: with no mutant on, run test=workload of tpk_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 297.698 ns: leaf 1 of case workload (sequence 1), block 0 of 1 under configuration 000000000004: 245 bits differ, first at bit 48

The mutant check reads the RTL with Yosys and simulates what it writes.
Its netlist from this run had four cells fewer than the release run's:
all three write ports of the strip former's slot array
``u_strip.dd_seq_q`` and one read port, so the array was never written
and every block carried wrong sequence numbers. The Yosys logs of the two
reads are the same line for line up to the second clean-up pass, which
removed 73 cells in the failing run and 69 in the good one. That pass
runs on several threads in this Yosys, and the inputs were the same, so
the cause is taken to be a race in it. It is inferred, not shown: 26 more
whole reads and 240 runs of the clean-up pass alone on the saved input
(12 at a time, also with 64 threads each) all kept the 79 write ports,
and the same check passed when it was run again on the same clone.

The sign-off command is unchanged. The Makefile now runs it with Yosys
held to one thread (``YOSYS_MAX_THREADS=1``), in CI and in
``make signoff``, which gives one netlist for one input.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Python
     - Result
   * - 1
     - system 3.13
     - stopped at the pytest install
   * - 2
     - system 3.13
     - mutants ERROR, Yosys netlist without ``dd_seq_q``'s write ports
   * - same check again on that clone
     - system 3.13
     - lock N/A, design, bench and mutants pass (28 of 30, 18 of 20)
