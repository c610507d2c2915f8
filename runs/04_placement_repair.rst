Timing repair at placement and the last RTL changes
===================================================

The run of commit c88f0ca (``03_placed_timing.rst``) missed by 104 ps
with no repair after placement. Two changes followed, each judged at
placement over three placement seeds, because without repair the worst
slack of one netlist moved between -43 and -352 ps from seed to seed.

* Flow: a setup repair (``repair_timing -setup``, 5 ps margin) on the
  global placement, before legalization (``flow/place_repair.tcl``). A
  repair after detailed placement with a second legalization gave less
  (+24.7 against +35.4 ps on one seed).
* RTL: the skid buffers' read pointer is copied once per 32 data bits,
  the leaf id check moves one stage later, and the packer picks its start
  data by the split request, so that the writer's late ready reaches only
  the enables.

.. list-table::
   :header-rows: 1

   * - RTL
     - Repair
     - WNS (ps), seeds 1 to 3
     - Failing endpoints (seed 1)
   * - c88f0ca
     - no
     - -99.6, -139.6, -91.9
     - 79
   * - c88f0ca
     - yes
     - +35.4, -2.6, -2.8
     - 0
   * - 7fea48c
     - yes
     - +25.1, +32.4, +29.9
     - 0

On the default seed the repair started from -105.8 ps on 31 endpoints,
resized 54,598 cells (41,440 of them to LVT), added 3,154 buffers and
removed 3,374, in about 16 s. The worst remaining paths run from the leaf
input's beat register into the lanes' subtract stage (+22 ps). The new
RTL gave outputs equal to the old cycle for cycle in a lockstep run of
every testbench test, and the equivalence check proved the placed
netlist equal to the RTL.

Not checked: leakage, which the swap to LVT raises; hold, which belongs
after the clock tree (the setup repair still added 4 to 7 buffers on
macro write-data pins, which miss hold by about 5 ps at FF).

The CI flow on commit a426e18 (a clean checkout, ``make ci``) gave
150,640 synthesized cells (35,924 registers), 61.1% of the rows and 59.8%
of the L's free area at placement, and at SS::

    worst setup slack  +21.98  g_lane[3]...u_sub.aligned_q[0]/D
    tns max              0.00
    worst hold slack   +40.55

with no SLVT instance (27,731 LVT and 143,937 RVT in the placed DEF).
