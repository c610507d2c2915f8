First full pass: sign-off in both modes
=======================================

The layout of commit 1104065 (RTL of b134541) was built from a clean
synthesis with ``make final`` on 8 threads, and the whole sign-off run was
made on it: ``signoff run signoff/lytham_tpk.toml -j 8 --record``
(run ``full4``), in modes ``func`` and ``shift`` at SS, TT and FF. The
same inputs give the same DEF on 6 and on 8 threads, and CI rebuilds it
the same way. An earlier whole run on the layout before the scan port
buffers (run ``full2``, 108 minutes on 6 cores) had failed only
``electrical`` (``scan_out[13]`` with no buffer) and ``record`` (no
``runs/signoff.csv`` yet).

Result
------

The verdict lines, shortened (the notes are left out). The run ended
``SIGNOFF FAIL`` on ``electrical`` alone; the miss was listed in
``signoff/pending`` after the run; ``signoff run --only electrical`` on the
same layout then read ``OPEN  electrical   12 of 13 items passed``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  crossings    6 of 6 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  rtl          7 of 7 items passed, 1237 s
   PASS  parasitics   3 of 3 items passed, 1371 s
   FAIL  electrical   12 of 13 items passed, 1371 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   PASS  slack        36 of 36 items passed, 1380 s
   PASS  corners      11 of 11 items passed, 1380 s
   PASS  macros       11 of 11 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   PASS  power        4 of 4 items passed, 1633 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  routing      6 of 6 items passed, 2096 s
   PASS  drc          3 of 3 items passed, 2778 s
   PASS  mutants      2 of 2 items passed, 2942 s
   PASS  exceptions   3 of 3 items passed, 7067 s
   PASS  clocks       16 of 16 items passed, 7069 s
   PASS  constrained  19 of 19 items passed, 7069 s
   PASS  sdc          21 of 21 items passed, 7072 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lytham_tpk (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of the run (``report.json``, also in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func, SS
     - +10.3 ps (TT +153.0, FF +223.4; shift SS +452.2)
   * - Worst hold slack, FF, both modes
     - +6.2 ps (SS +18.6, TT +15.2)
   * - Clock insertion (mean) and skew at SS, core_clk
     - 423 ps, 79 ps; clock slew at typical 28.1 ps
   * - Port skew against the mean arrival
     - 43 ps
   * - Router violations, DRC beyond the stock markers
     - 0, 0 (107,828 stock markers not judged)
   * - Static IR drop
     - 1.68% (11.8 mV)
   * - Power at TT on the workload
     - 216.9 mW (leakage 2.6 mW, macros by their stated 3 and 5 mW)
   * - Synthesized cells, registers, placed logic cells
     - 143,578, 33,692, 168,649
   * - Lines and branches covered by the bench
     - 99.9%, 99.9% of the points that sign-off counts
   * - Mutants caught
     - 28 of 30 (93%), control 17 of 20 (85%)
   * - Throughput
     - 4.00 cycles per leaf, 1,095 cycles for the workload
   * - Wire length
     - 1.41 m, on M2 to M7

The whole run took 118 minutes on 8 cores. Memory in use on the whole machine,
sampled every 10 s, peaked at 38.2 GB; that figure includes a CI
rehearsal that ran beside it for 24 minutes.

What changed on the way
-----------------------

- The RTL change of this pass (b134541): the dedup releases a leaf a
  fixed ten cycles after its last beat and its bank queues hold eleven
  entries, which brought the workload run from 4.02 to 4.00 cycles per
  leaf. A global id that was stored in the bank word and piped through the
  lanes but never read went with it, 1,100 registers fewer.
- The bench's cases gained leaves that crowd each bank queue to its depth
  and coordinates next to half-code points. That caught four of the six
  mutants that had survived (80% of the draw before, 93% after).
- Sign-off's electrical check found ``scan_out[13]`` driven straight from
  a flop that also drives logic. Each scan output now gets a buffer of its
  own behind the chain's last flop, kept from repair. In the rebuilt
  layout the same check found ``ring_rst_n`` without a buffer: repair
  after the clock tree had removed the one that placement gave it. A guard
  that puts such buffers back after that repair was tried (``r6``), but it
  also buffered ``blk_ready`` and 18 other ports and left -18.2 ps of
  setup in the flow's report, so it is not in, and the miss is listed in
  ``signoff/pending``.

The project's own checks
------------------------

- Layout report (``make layout-report`` with the run's parasitics): no
  SLVT cell; 136,402 RVT and 32,247 LVT logic cells, LVT 13.6% of the logic
  area; logic and taps fill 59.6% of the L less macros and 2 um halos
  (61.4% of the rows). core_clk reaches its 33,582 registers between 390
  and 469 ps at SS (mean 423, skew 79 ps) and between 214 and 258 ps at FF
  (skew 44 ps), through 1,808 buffers and 121 clock gates. The macros'
  clock pins lie between 59 ps ahead of and 22 ps behind the registers'
  mean at SS (14 ahead, 6 behind). Hold repair inserted 7,630 cells after
  the tree and 4,041 after global routing.

- Scan shift of the final netlist (``make scan-shift``): all 16 chains
  shift a 0011 pattern and a pseudo-random one with the listed lengths
  (2,226 to 2,249 flops on core_clk, 110 on ring_clk) and the expected
  inversion. Pass.
- Equivalence of the final netlist with the RTL (``make equivalence``):
  proved in 68 s, with scan held off.
- Four-state reset check of the final netlist (``make reset-x-netlist``):
  fails at the interface's minimum core reset of 16 cycles, with
  ``vtx_ready`` unknown on 183 of 190 edges. From power-up the ring's
  reset synchronizer is unknown for about three ring cycles, the core's
  reset ends before the ring's reset reaches it, and the configuration
  state machine takes in the unknown value and keeps it in gates (the RTL
  reads it as low). In silicon the state is one of two legal ones, both of
  which restart the wait when the ring's reset arrives. With the core
  reset held 40 cycles the check passes. It stays a listed miss.
- Hand-off views (``make views``): all ports in the abstract and in the
  three timing models, the notch free, clock to output 656, 462 and 354 ps
  at SS, TT and FF for ``blk_valid``.

Not run or not judged
---------------------

- Metal fill: none is inserted. Filler and decap cells fill every row.
- The macros' timing views are typical only, so paths through them and
  the macro power are estimates, as the sign-off notes say.
- The IR drop is fed over the M9 straps' pin shapes, not over real bump
  positions.
- The four-state reset check on the netlist, as above, and the two
  mutants that no port input can tell apart (16 and 23, see the README).
