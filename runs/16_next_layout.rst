The next layout: the writer's skew step, and the hold buffers under sign-off's checks
=====================================================================================

Two items that run record 13 and design review case 27 left for the next
layout change: the clock buffer on the writer's ready register, and the
platform's hold buffers at the tree stage, which the flow's own
extraction had left with 2.2 ps of setup.

The writer's skew step (design review case 27)
----------------------------------------------

In 1.x the tree stage put buffers on the clock pin of
``u_writer.in_ready_q`` while its clock leaf sat more than 5 ps ahead of
the mean register arrival. The tree stage's log of each release run gives
what it did:

.. code-block:: text

   cts_post: u_writer.in_ready_q$_DFF_P_/CLK -15.7 -> 13.9 ps against the mean, 1 buffers   (1.0, 050819c)
   cts_post: u_writer.in_ready_q$_DFF_P_/CLK 6.9 -> 6.9 ps against the mean, 0 buffers      (2.0, c83863e)

So the 2.0 layouts have no such buffer: the register's leaf already sat
6.9 ps behind the mean, and the release DEF holds no ``tpk_skew_`` cell.
Case 27 and the documents had taken the 1.x buffer to be still there.

The step and the three procedures that only it used are removed from the
tree stage (``flow/cts_post.tcl``, ``flow/macro_clock.tcl``). The flow
without them, from an empty build folder (synthesis included) on 8
threads with an empty environment, 23:19 to 23:32 UTC, gave a final DEF
equal byte for byte to the release run's:

.. code-block:: text

   e98064b5cb62fb99038a727a54ff2d21fa8fe8185796472e9311fad917b92d39  final DEF, flow without the step
   e98064b5cb62fb99038a727a54ff2d21fa8fe8185796472e9311fad917b92d39  final DEF, release run (run record 14)

A first run without the step alone (procedures still defined), 23:01 to
23:14 UTC, gave the same sum.

The hold buffers under sign-off's checks
----------------------------------------

Trial 1 is run record 13's change (the four RVT hold buffers ``HB1xp67``
to ``HB4xp67`` freed for the tree stage's repair, one ``unset_dont_use``
line ahead of ``repair_timing_helper`` in ``flow/cts_post.tcl``), made on
the flow without the writer's skew step, on 8 threads, in a worktree that
is not part of main. Its final DEF equals run record 13's trial layout
byte for byte (made on 4 threads with the step still in), which confirms
that the step did nothing there either:

.. code-block:: text

   7c2e2bb4f990692218d6127cfbdb1563a1cc6586f8d8329861149f545420abf2  final DEF, trial 1 and run record 13's trial

The sign-off command's electrical and slack checks on it (``signoff run
signoff/lytham_tpk_1200.toml --only electrical,slack -j 4``, sign-off
command 1.6d, 23:01 to 23:31 UTC, while the two runs of the flow
without the skew step ran on 8 threads):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1808 s
           fail slew/func/SS: 1 pins over; worst scan_out_buffer_0/Y 0.325 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst scan_out_buffer_0/Y 0.325 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1814 s
   figures: period_ns=0.833 setup_slack_ns=0.008237 hold_slack_ns=0.008119

On sign-off's extraction the trial has more setup than the release
layout (+8.2 ps against +7.2 ps) and as much hold (+8.1 ps against
+8.0 ps). The setup that the flow's extraction had shown lost (+2.2 ps
after its ECO stage, against +8.6 ps for the release layout) is not there
at sign-off. Setup by class at SS on each layout's sign-off parasitics
(``make timing-classes`` with ``TPK_CLOCKS=propagated``):

.. list-table::
   :header-rows: 1

   * - Class, worst slack (ps)
     - Release layout
     - Trial 1
   * - Stream inputs ``vtx_``, ``tri_``
     - +7.3, +46.7
     - +8.2, +71.7
   * - ``blk_ready``
     - +7.2
     - +36.5
   * - Within a unit, across units
     - +19.4, +31.3
     - +21.7, +25.2
   * - Into a macro, macro read
     - +125.2, +521.6
     - +167.1, +508.3
   * - Clock gate enable, output ports
     - +92.2, +99.6
     - +100.9, +88.5

The slew failure is a port buffer: the ECO stage sizes up a port buffer
over the slew limit, and on its own extraction ``scan_out_buffer_0``
stood at 308.6 ps. The same layout, the same constraints and the SS
libraries with each set of parasitics read in OpenSTA give:

.. list-table::
   :header-rows: 1

   * - Port buffer output, SS rise (ps)
     - Flow's extraction
     - Sign-off's extraction
   * - ``scan_out_buffer_0/Y``
     - 308.6
     - 325.0
   * - ``scan_out_buffer_1/Y``
     - 267.3
     - 300.1
   * - ``scan_out_buffer_2/Y``
     - 309.9
     - 296.6

Both extractions use the platform's rules file, model index 0 and the
same cut resistances, yet the nets' capacitance differs: ``scan_out[0]``
33.3 fF in the flow's parasitics and 35.3 fF in sign-off's,
``scan_out[1]`` 28.5 and 32.5 fF. Sign-off extracts from its own database
read from the final DEF, the flow from its routed database. Run record 17
traces the difference to the two programs' extractors, not the databases.

Port buffers turned into hold buffers
-------------------------------------

The trial's count of 5,225 hold cells is not like for like with the
release layout's 7,510. With the hold buffers free, the tree stage's
repair also swapped port buffers for them, before the port-buffer guard
marks port buffers as kept (it runs after that repair). Of the 1,488
port buffers (``input*``, ``output*``, ``port_buffer_*`` and
``scan_out_buffer_*``) in trial 1, 842 are ``HB1xp67`` and 49
``HB2xp67``; in the release layout all are ``BUFx2`` to ``BUFx6f``. So
891 port buffers carry hold delay in the trial that the hold-cell count
leaves out, and a weak hold buffer now drives the port's loads:
``input869``, an ``HB2xp67`` driving four gate inputs, is one of the
port buffers that the ECO stage of trial 2 found above 85% of the slew
limit.

Trial 2
-------

Trial 2 changes the ECO stage only: a port buffer counts as slow from
85% of the slew limit (``TPK_ECO_SLEW_SHARE``), read per buffer from its
output pin's slew, since sign-off read up to 33 ps (11%) more than the
flow at a port buffer. The ECO stage then sized four scan output buffers
to ``BUFx3``, resized 11 other cells for setup and routed 39 nets again;
after it the flow read setup +4.3 ps and hold +7.3 ps. Two port buffers
stayed above 85% on the flow's extraction: ``input869``, which the
stage's sizing steps (``BUFx2`` to ``BUFx12f``) do not cover, and
``scan_out_buffer_1``, which rose after the nets around it were routed
again.

The sign-off command's electrical and slack checks on trial 2 (the same
command, 23:50 to 00:22 UTC, alone on the machine):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1895 s
           fail slew/func/SS: 1 pins over; worst scan_out_buffer_1/Y 0.322 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst scan_out_buffer_1/Y 0.322 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1899 s
   figures: period_ns=0.833 setup_slack_ns=0.008025 hold_slack_ns=0.008744

``scan_out_buffer_0`` now passes, and ``scan_out_buffer_1``, the buffer
that rose after the routing again, fails by 2 ps: the ECO stage sizes
once on one extraction and does not extract and check again after it
routes. Setup (+8.0 ps) and hold (+8.7 ps) stay near trial 1's. Trial
2's final DEF:

.. code-block:: text

   5b8c5ff75e0f49a15b5bea20c25f7ff3716f0e51d37a7cf55e8424d62ac9e748  final DEF, trial 2

Trial 3
-------

Trial 3 mends both causes. The tree stage runs the port-buffer guard
ahead of its repair as well as after it, so that every port buffer is
kept from that repair before the hold buffers are free; and the ECO stage
extracts and checks the port buffers again after it routes, and sizes the
slow ones in a second pass. The flow ran from the tree stage on, on 6
threads, 00:26 to 00:39 UTC, while a CI rehearsal shared the machine. Its
ECO stage:

.. code-block:: text

   eco: before: worst setup 12.2 ps, worst hold 9.9 ps (extracted, each corner)
   eco: port buffers over the slew limit: 4 scan_out_buffer_0 scan_out_buffer_1 scan_out_buffer_2 scan_out_buffer_15
   eco: pass 1 changed: 0 cells added, 4 resized, 8 nets routed again
   eco: after: worst setup 12.2 ps, worst hold 9.9 ps (extracted, each corner)
   eco: after: port buffers over the slew limit: 0

("Over the slew limit" in these lines means over 85% of it.) The sign-off
command's electrical and slack checks (the same command, 00:40 to
01:15 UTC, while the CI rehearsal and the closure report below ran):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2062 s
   PASS  slack        36 of 36 items passed, 2068 s
   figures: period_ns=0.833 setup_slack_ns=0.012789 hold_slack_ns=0.008528

The closure report (``make closure-report`` on the flow's parasitics,
``6_final.spef``; the release layout's on its sign-off parasitics) counts
the hold cells by class:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (run record 14)
     - Trial 3
   * - Setup, hold (sign-off's slack check)
     - +7.2 ps, +8.0 ps
     - +12.8 ps, +8.5 ps
   * - Electrical (sign-off)
     - 13 of 13
     - 13 of 13
   * - Hold cells, their area
     - 7,510, 632.7 um²
     - 5,467, 438.4 um² (2,037 BUFx2 RVT, 336 BUFx2 LVT, 1,284 BUFx4,
       803 HB1, 385 HB2, 275 HB3, 347 HB4)
   * - Behind the leaf input (the stream inputs)
     - 3,429 cells, 295.7 um²
     - 2,439 cells, 209.9 um²
   * - Behind the scan inputs
     - 680
     - 619
   * - Behind the macro inputs
     - 1,291 cells, 109.4 um²
     - 556 cells, 39.7 um²
   * - Port buffers
     - ``BUFx2`` to ``BUFx6f``
     - ``BUFx2`` to ``BUFx4``, none a hold buffer

The trial's count is like for like with the release layout's: its port
buffers are plain buffers. Besides the 1,810 hold buffers among the hold
cells, the tree stage's setup repair placed 455 of its ``rebuffer`` cells
and 2 ``load_slew`` cells as hold buffers, which carry signals as any
buffer does. The final DEF:

.. code-block:: text

   c11cb441b19c9b20a7a765de2a35b2e637294276c632aed556c602dc9ed16f24  final DEF, trial 3

Trial 3 is in main as an option: ``make final NEXT_LAYOUT=1`` builds it,
and the default builds the 2.0 layout. The setting reaches the tree and
ECO stages as a file in the build folder that changes only with it, so
those stages are redone when it changes. Each was checked from a clean clone of ``cf3f372``
with an empty environment, side by side on 7 threads each, 01:20 to
01:37 UTC:

.. code-block:: text

   e98064b5cb62fb99038a727a54ff2d21fa8fe8185796472e9311fad917b92d39  make final                (the release DEF)
   c11cb441b19c9b20a7a765de2a35b2e637294276c632aed556c602dc9ed16f24  make final NEXT_LAYOUT=1  (trial 3's DEF)

Then ``make final`` with the default in the second clone's build folder
redid the tree stage and everything after it ("inputs of 4_1_cts
changed", "inputs of 6_report changed") and gave the release DEF again
(01:41 to 01:53 UTC, 8 threads). ``NEXT_LAYOUT=2`` stops with "NEXT_LAYOUT
must be 0 or 1, not 2".

What the next layout takes from this
------------------------------------

- The writer's skew step is gone from main; the release layout is
  unchanged by it.
- Trial 3 meets the plan's count of about 5,000 hold cells within 10%,
  with more setup and hold margin than the release layout on sign-off's
  own slack check. It is not signed off: a whole sign-off run (about
  five hours on this machine) has not been made on it, and the
  specification's cell library section would have to name the four hold
  buffers. Until then it stays an option and 2.0 stays the release.
