Runs
====

Runs 02 to 04 give placed timing at SS 0.63 V 100 C after detailed
placement, with ideal clocks, placement parasitics, 5% derates and 27 ps
uncertainty, and hold at SS. Runs 05 and 06 are routed: 05 gives the
flow's own final report, 06 the sign-off command's worst slack over
corners and modes (setup at SS, hold at FF). Overflow is the global
router's count of overflowed edges before its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (synthesized)
     - Cell area (um², placed)
   * - ``02_first_placement``
     - 56e6275
     - detailed placement
     - -120.5
     - -11,465
     - +40
     - not routed
     - not routed
     - 145,430
     - 25,975
   * - ``02_first_placement``, after the RTL fixes
     - 03a70ef
     - detailed placement
     - -99.9
     - -2,049
     - +40
     - not routed
     - not routed
     - 147,002
     - 25,975
   * - ``03_placed_timing``
     - c88f0ca
     - detailed placement
     - -103.9
     - -2,252
     - +40
     - not routed
     - not routed
     - 149,085
     - 26,562

   * - ``04_placement_repair`` (CI flow)
     - a426e18
     - detailed placement, with repair
     - +22.0 (worst slack)
     - 0
     - +40.5
     - not routed
     - not routed
     - 150,640
     - 26,774

   * - ``05_clock_tree_and_route``, rows apart
     - a426e18
     - final (GDS)
     - +19.7
     - 0
     - +11.8
     - 7 edges
     - 0
     - 150,640
     - 28,158
   * - ``06_full_pass`` (sign-off ``full4``)
     - b134541
     - final (GDS), sign-off
     - +10.3
     - 0
     - +6.2
     - 14 edges
     - 0
     - 143,578
     - 26,519
   * - ``07_closure``, release run (``make signoff`` on 050819c)
     - b134541
     - final (GDS) with the ECO stage, sign-off
     - +5.5
     - 0
     - +6.2
     - 22 edges
     - 0
     - 143,578
     - 26,240
   * - ``08_ci_rehearsal`` (CI on c1f12ac)
     - b134541
     - function checks (mutant check error)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - not placed
   * - ``09_eco_merge_off``, release run (``make signoff`` on 43e5f97)
     - b134541 with ``eco/eco1.patch``
     - functional ECO on the 1.0 database, sign-off
     - +5.2
     - 0
     - +6.2
     - incremental, 146 nets
     - 0
     - 143,298 (the patched RTL; the layout is 1.0's netlist and 76 cells)
     - 26,247
   * - ``09_eco_merge_off``, second release run (one ``make signoff`` on a4e2b50, both levels)
     - b134541 with ``eco/eco1.patch``
     - 1.0 and the ECO, sign-off of both
     - +5.2 (ECO), +5.5 (1.0)
     - 0
     - +6.2 (ECO), +6.2 (1.0)
     - incremental, 146 nets
     - 0
     - 143,298 (ECO), 143,578 (1.0)
     - 26,247 (ECO), 26,240 (1.0)
   * - ``10_baseline_833`` (1.1's function at 833 ps)
     - bc5b072
     - final (GDS) with the ECO stage, no sign-off
     - -53.2 (class report on the flow's extraction)
     - -1,552
     - +12.7
     - not counted
     - 0 router violations
     - 145,765
     - not counted
   * - ``11_first_pass_833`` (``make signoff`` on 4059422)
     - 4059422
     - final (GDS), sign-off (FAIL: electrical; clocks, sdc, constrained and exceptions timed out)
     - +7.2 (on the ECO layout of b147c70)
     - 0
     - +8.0 (the same)
     - not counted
     - 0
     - 145,357
     - 26,470
   * - ``12_input_lead``, two trials of an early clock for the stream inputs
     - d4005b7
     - clock tree, with repair
     - -108.5 (trial B, ``blk_ready`` of the 1.1 RTL)
     - -11,257
     - not timed
     - not routed
     - not routed
     - 145,765
     - not counted
   * - ``13_hold_buffers``, the platform's hold buffers freed at the tree stage
     - fc829db (flow of f247050 and one line)
     - final (GDS) with the ECO stage, no sign-off
     - +2.2 (the ECO stage's extraction)
     - 0
     - +6.3
     - not counted
     - 0
     - 145,357
     - not counted
   * - ``14_release_2_0``, release run (``make signoff`` on c83863e)
     - fc829db
     - final (GDS) with the ECO stage, sign-off PASS
     - +7.2
     - 0
     - +8.0
     - not counted
     - 0
     - 145,357
     - 26,470
   * - ``15_release_rebuilds``, the 1.0 and 1.1 layouts from their release commits
     - 050819c and a4e2b50
     - final (GDS) with the ECO stage; final DEF equal to the release runs'
     - +5.6 (1.1's ECO stage, extracted)
     - 0
     - +10.8
     - not counted
     - 0
     - not counted
     - not counted
   * - ``16_next_layout``, trial 1: the platform's hold buffers, sign-off's electrical and slack checks
     - fc829db (main's flow without the writer's skew step, and one line)
     - final (GDS) with the ECO stage; electrical 11 of 13 (one port buffer's slew)
     - +8.2
     - 0
     - +8.1
     - not counted
     - 0
     - 145,357
     - not counted
   * - ``16_next_layout``, trial 2: trial 1 with the ECO stage's slew bound at 85%
     - fc829db
     - as trial 1; electrical 11 of 13 (another port buffer's slew, by 2 ps)
     - +8.0
     - 0
     - +8.7
     - not counted
     - 0
     - 145,357
     - not counted
   * - ``16_next_layout``, trial 3: port buffers kept from the tree stage's repair, port buffers sized again after the ECO routing (``NEXT_LAYOUT=1``)
     - fc829db
     - final (GDS) with the ECO stage; sign-off's electrical 13 of 13 and slack 36 of 36
     - +12.8
     - 0
     - +8.5
     - not counted
     - 0
     - 145,357
     - not counted
   * - ``18_next_layout_signoff``, ``make signoff NEXT_LAYOUT=1`` on 89670e3
     - fc829db
     - final (GDS) with the ECO stage, sign-off PASS
     - +12.8
     - 0
     - +8.5
     - not counted
     - 0
     - 145,357
     - 26,276
   * - ``20_release_2_1``, ``make signoff`` with 2.0's flow on 0eaaf7d, stopped
     - 0eaaf7d
     - final (GDS) with the ECO stage; sign-off electrical FAIL (one scan output buffer at 0.327 ns)
     - +12.4 (flow's extraction)
     - 0
     - +12.6 (flow's extraction)
     - not counted
     - not checked
     - 144,652
     - not kept
   * - ``20_release_2_1``, release run (``make signoff`` on bb8b113)
     - 0eaaf7d
     - final (GDS) with the ECO stage, sign-off PASS
     - +23.1
     - 0
     - +9.5
     - not counted
     - 0
     - 144,652
     - 26,225

Records: ``01_first_synthesis.rst`` (cell count per unit and the lane
count), ``02_first_placement.rst``, ``03_placed_timing.rst``, ``04_placement_repair.rst``,
``05_clock_tree_and_route.rst``, ``06_full_pass.rst``,
``07_closure.rst`` (the outline at RTL freeze, the closure by class and
the release run), ``08_ci_rehearsal.rst`` (a failed mutant check from
a threaded RTL read), ``09_eco_merge_off.rst`` (release 1.1, format bit
2 as an ECO), ``10_baseline_833.rst`` (release 1.1's function at the
1.2 GHz clock, by class), ``11_first_pass_833.rst`` (the first 2.0 layout
and sign-off run), ``12_input_lead.rst`` (the early clock for the stream
inputs, not adopted), ``13_hold_buffers.rst`` (hold repair with the
platform's hold buffers, not adopted), ``14_release_2_0.rst`` (the 2.0
release run), ``15_release_rebuilds.rst`` (the 1.0 and 1.1 layouts
rebuilt from their release commits), ``16_next_layout.rst`` (the writer's
skew step removed; the hold buffers under sign-off's electrical and slack
checks), ``17_extraction.rst`` (the router's extraction against
sign-off's on the release layout), ``18_next_layout_signoff.rst`` (a
whole sign-off run of the next layout), ``19_throughput_probe.rst``
(cycles per leaf against the dedup's bank loads),
``20_release_2_1.rst`` (the ring's commit against a ring reset, and the
2.1 release run), ``21_alignment_case.rst`` (the subtractor's shift cap
and the own case of exponent gaps), ``vt_report.rst``. The sign-off command's recorded figures
are in ``signoff.csv``: ``lytham_tpk`` from the 1.0 release run and
``lytham_tpk_eco1`` from the first 1.1 release run, whose second one
compared its figures with them; ``lytham_tpk_1200`` from the 2.0 release
run, which the 2.1 release run compared its figures with.
