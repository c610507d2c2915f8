Runs
====

Placed timing is at SS 0.63 V 100 C after detailed placement, with ideal
clocks, placement parasitics, 5% derates and 27 ps uncertainty, before
the clock tree; only the last run has a timing repair after placement. Hold is the worst hold slack
at SS. No run has reached global routing, so overflow and router DRC
figures do not exist yet.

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

Records: ``01_first_synthesis.rst`` (cell count per unit and the lane
count), ``02_first_placement.rst``, ``03_placed_timing.rst``, ``04_placement_repair.rst``.
