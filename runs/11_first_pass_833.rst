First 2.0 pass at 833 ps
========================

The RTL of this pass has the two changes that the baseline asked for
(``runs/10_baseline_833.rst``): the writer's registered ``blk_ready`` with
its two-entry output queue, and the reset wait in ``u_cfg`` counted from
the end of the core's own reset. The flow is 1.1's, except that the pins
now go exactly where release 1.1's abstract has them. Nothing was done for
the stream inputs' hold cells. The layout was built from commit
``4059422`` on 6 threads (``make final``, 17 minutes), and the sign-off
command ran on it with ``-j 6 --record`` (``make signoff``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Baseline (run 10)
     - This pass
   * - Placement, after repair
     - -43.6 ps, 1 endpoint (``blk_ready``)
     - -5.2 ps on a packer macro's write enable, then met after the tree
   * - Clock tree, after repair
     - -112.6 ps (``blk_ready``), the rest +2.6 ps
     - +14.8 ps, 4,019 hold cells
   * - Routed, flow's extraction
     - -49.0 ps, hold +12.7 ps
     - +8.6 ps, hold +8.5 ps, 0 router violations

Taking ``blk_ready`` off the writer's clock gate and schedule closed the
worst class. The stream inputs closed as well, without the early clock
that the plan had proposed for them. Why their hold chains cost less
setup here than in the baseline was not traced path by path; the hold
cells by class below are what was measured. The abstract written from the routed database
equals the committed one byte for byte (``make abstract``).

Sign-off
--------

``SIGNOFF FAIL lytham_tpk_1200: 24 passed; failed: clocks, electrical, sdc, constrained, exceptions``.
Slack passed (36 of 36), and DRC, LVS, routing, IR (1.75% and 1.66%),
power, gatesim, equivalence, coverage and mutants passed. The clocks,
sdc, constrained and exceptions failures were not read before this
record was written.

What failed, and the fix
------------------------

The electrical check failed on two items, the same two pins in both
modes::

    fail slew/func/SS: 2 pins over; worst scan_out_buffer_2/Y 0.3485 ns (at most 0.32),
         scan_out_buffer_1/Y 0.3256 ns (at most 0.32)

Each scan output has a buffer of its own beside the chain's last flop,
kept from repair so that the port always meets a buffer. With the pins
now fixed at 1.1's places, chains 1 and 2 end far from their pins, and a
BUFx2 could not drive the wire within the slew limit. Repair could not
size it, because it is kept from repair. The ECO stage on the routed
database now finds the port buffers over the slew limit on the extracted
layout and sizes them up a step at a time, legalizes them with every
other cell locked and routes their nets again (``flow/eco.tcl``,
commit ``b147c70``). On a copy of this layout it made both buffers
BUFx3 and routed 4 nets again::

    eco: port buffers over the slew limit: 2 scan_out_buffer_1 scan_out_buffer_2
    eco: changed: 0 cells added, 2 resized, 4 nets routed again
    eco: after: worst setup 8.6 ps, worst hold 7.3 ps (extracted, each corner)
    eco: after: port buffers over the slew limit: 0

The sign-off command's electrical and slack checks on the ECO layout
(``--only electrical,slack``) passed: 13 of 13 and 36 of 36, setup
+7.2 ps and hold +8.0 ps.
