Baseline at 833 ps: release 1.1's RTL at the 1.2 GHz clock
===========================================================

Before any RTL change for the 1.2 GHz grade we ran release 1.1's function
(format bit 2 folded into the RTL, commit ``bc5b072``) through the whole
flow with the core clock at 833 ps, to see which paths fail and why. The
flow, outline, macro places and scripts were 1.1's, with the constraints'
period and crossing bounds at 833 ps. Everything ran on 8 threads in a
worktree of its own: synthesis and placement took 5 minutes, the tree 5,
global routing (with the macro clock taps chosen again) 6, detailed
routing 1 and the final stages 2.

Synthesis gave 145,765 cells (33,691 registers, 21,959 um² of standard
cells), with a worst slack of -268.8 ps at ideal clocks and fan-out wires,
from the leaf input's beat register through the lane 0 subtract. The
repair steps take that in their stride, so synthesis slack says little
here.

Timing by stage
---------------

The flow's own figures at each stage (SS, function mode, each after its
repair):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Failing endpoints
     - Worst endpoint
   * - placement, after repair (ideal clocks, the tree's gate latency predicted)
     - -43.6
     - 1
     - ``u_writer.u_gate.u_icg/ENA`` from ``blk_ready``
   * - clock tree, after the constraints are read again and repair
     - -112.6
     - 725 before the second repair, then only the ``blk_ready`` paths
     - ``u_writer.u_gate.u_icg/ENA`` from ``blk_ready``
   * - routed, after the ECO stage (extracted)
     - -49.0 (TNS -715)
     - see below
     - ``blk_ready``; hold +12.7 ps, 0 router violations

At placement the class report (``make timing-classes``, ideal clocks,
placement estimates) found every endpoint met, with +16.2 ps in lane 3's
subtract and +21.0 ps on ``blk_ready``. It times a clock gate's enable
against the ideal clock, whereas the repair step allows for the tree that
will sit under the gate, which is why the repair still saw the writer's
gate fail.

The routed layout, timed by the class report on the flow's own extracted
parasitics (``6_final.spef``) with propagated clocks, gave WNS -53.2 ps and TNS -1,552 ps over 281 endpoints, every one
of them behind an input port::

    class              start            end              endpoints    worst     mean stages   wire
    input port         blk_ready        u_writer                31    -53.2     -4.3      6  13.1%
    input port         tri_             u_leaf_input           154    -17.5     -6.7      9   1.4%
    input port         vtx_             u_leaf_input            96    -14.3     -4.1      9   1.1%

    within unit        (worst u_strip walker 2)                       +5.0
    across units                                                      +10.9
    clock gate enable                                                 +84.1
    output port                                                      +130.5
    into macro                                                       +188.5
    macro read                                                       +435.6

What fails
----------

**blk_ready into the writer.** The worst path runs from ``blk_ready``,
through the writer's departure term, into the enable of its data clock
gate. The gate is clocked from a leaf at 211 ps, about 250 ps before the
registers whose mean arrival the 410 ps input delay counts from, and the
gate's enable needs 62 ps of setup. The same port also reaches the read
counter, the reserved count, the macros' enable and address registers and
the ready register, 31 endpoints in all. This is logic in front of a gate
that the clock reaches early, and no repair can close it. It needs the
RTL to register ``blk_ready`` before it reaches the schedule.

**Stream inputs into the leaf input.** The ``vtx_`` and ``tri_`` paths go
straight into the skid buffers' entries, yet are 9 cells deep, because
hold repair put delay cells on every input bit: the minimum input delay is
0 from the mean arrival, and the skid registers are not ahead of it. At
909 ps the same paths had 76 ps more room and the cells did not show. The
fix is in the tree: clock the input registers ahead of the mean, within
the 41.7 ps that the port-skew check allows, so that hold needs fewer
cells and setup gets them back.

**Everything else met.** The lanes' subtract and multiplier stages and
the leaf input's fan-out into the lanes, which had 13 to 20 ps at 909 ps in
release 1.x, met at 833 ps once repair had swapped cells to LVT (17.5% of
the logic area is LVT here, against 15.3% in 1.x). The fit loop and the
packer met too. The worst paths inside a unit are now in the strip
former's walkers (+5.0 ps), where hold cells sit in the middle of a long
path behind a gated clock. No register stage is added to the lanes, since
none is needed and each would cost a cycle and about 600 registers.

Hold cells
----------

The closure report (``make closure-report`` on the routed DEF with the
flow's parasitics) counts 10,737 hold cells, against 7,371 in release 1.x.
The leaf input takes 4,994 of them (1,842 endpoints, 1,297 of them from
the stream ports), the strip former 1,764, the macros 916 and the scan
inputs 829. The stream inputs' share is what costs their setup above.

Layout
------

The routed layout (``make layout-report``, placement estimates for the
tree) has 172,388 instances without fillers, taps and decaps, with no
SLVT cell. Logic and taps fill 62.6% of the L less macros and halos,
against the outline's 62%. The tree's insertion is 454 to 590 ps at SS
(skew 136 ps) and 251 to 310 ps at FF.

What this run did not cover
---------------------------

The sign-off command was not run on this layout, and its figures may
differ from the flow's by a few ps. The two reset runs of the bench failed
on this RTL at 833 ps (``test=resets``, both seeds, "no vertex beat was
taken in time after a reset"); that is a fault of the reset wait in
``tpk_cfg``, sized in core cycles for 909 ps, and does not touch timing.
