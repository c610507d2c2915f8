First clock tree and route
==========================

The placed design of ``04_placement_repair`` was taken through the clock
tree, global and detailed routing, fill and GDS for the first time, at
commit 77f1e45 (RTL of a426e18). Each stage is a saved database, and the
runs below restarted from the stage that changed.

Clock tree
----------

The tree builder took the 35,814 core_clk sinks to an insertion of 432 to
458 ps (26 ps of skew, 46 ps worst slew at a register) in 1,746 buffers,
and ring_clk to 309 ps. The macros' clock pins were taken off the clock
nets before the tree and hung on it afterwards, each behind a buffer of
its own, on the tree net that brings the macro closest to 50 ps ahead of
the registers that drive it. The first try connected the pins straight
to leaf nets and left the macros 70 to 190 ps late, because several
macros landed on one net. With a buffer each, the leads at placement
parasitics came out between -3 and +42 ps (about 25 ps on average), not
the 50 ps that the design review asks for; two later variants that tried
only nearby nets, once with and once without the buffer, made it worse
(down to -145 ps) and were dropped.

The first hold repair after the tree inserted 18,122 buffers, nearly all
on scan paths (worst -58 ps before repair). The chains had been stitched
by location before the tree existed, so neighbours in a chain often sat
on different branches, where 5% derates on 300 ps of unshared clock path
cost more than the skew. Stitching the chains again after the tree, leaf
clock net by leaf clock net, cut this to 7,229 buffers, of which about
3,700 pad the macros' 50 ps hold requirement.

Route
-----

Global routing converged to 7 overflowed edges before its repair, and
detailed routing finished in 22 s but left 10 violations, all at
y = 251.8 um: each lower macro of the north band has its top pin at its
edge, and the router shorted it to the upper macro's VSS pin. The macro
rows now stand 2.16 um apart (``flow/macros.tcl``). The next run routed
clean, and the final report then stopped on a VSS island: the row just
under the notch line had lost its upper rail to the notch's obstructions,
which cut 35 cells off. That row now stops at the notch as well
(``flow/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Router DRC
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - first route
     - 10 (M4 shorts and spacing at the macro rows)
     - not reached
     - not reached
     - 7,229 + route stage
   * - rows apart, notch row trimmed
     - 0
     - +19.7 (flow's final report)
     - +11.8 (flow's final report)
     - 8,777 + 3,077

The sign-off command's timing on this layout (its run ``full1``, stopped
for the next RTL once the timing reports were written) read +30.6 ps of
setup at SS and +11.7 ps of hold at FF in function mode.

A variant that allowed the kit's HB delay cells for hold repair in the
layout only (the platform's list bars them) needed 7,555 hold cells
instead of 11,483 on the next RTL, but left 5.5 ps of setup slack instead
of 16.6 and used HB cells on setup paths too, so it was not kept.

Not checked here: the macro leads at extracted parasitics (see
``06_full_pass.rst``), and IR drop, which the flow's own report put at
27 mV on VDD with its default sources.
