First placement on the designed floorplan
=========================================

The first full synthesis (145,430 cells) was floorplanned on the L,
scan-swapped, stitched and placed (``make synth place`` at the RTL of
commit 56e6275). Timing was read at SS 0.63 V 100 C after detailed
placement, with ideal clocks, placement parasitics, 5% derates and 27 ps
uncertainty, before any timing repair.

::

    wns max -120.49
    tns max -11464.81
    u_writer.in_ready_q/D                          -120.49
    u_dedup.lane_ready_q/D                          -88.39
    g_lane[3]...g_step[5].g_reduce.bits_q[86]/D     -74.38
    u_dedup.g_bank[5].u_queue.entry_q[297]/D        -63.70

The worst paths were all RTL structure rather than placement:

* ``blk_ready`` arrives 410 ps into the cycle and ran through some 15
  gates of the writer's schedule into its registered ready. The next
  ready is now worked out for both values of ``blk_ready``, which only
  selects between them.
* The dedup's ready summed the requests of the beat on the ports with
  full adders. It now reads per-bank flags computed a cycle ahead, and
  the queue selects come only from flip-flops.
* The packer's split, used-slot and chain registers, and the leaf
  input's ready and stop, each had a late input near the start of a long
  cone; the cones were reordered so that the late signal selects at the
  end.

After those changes (commit 03a70ef) the same run gave::

    wns max -99.94
    tns max -2049.21

with the leaf input's cause register (-100 ps, through a high-fanout
skid read pointer and slew buffers), the writer's ready (-77 ps) and the
packer's split masks (-76 ps) worst. Hold at SS was +40 ps. The placed
design held the floorplan targets (``make check-floorplan``): 58.0% of the
L's free area, 20 macros in back-to-back pairs, 1,538 pins on their edges,
16 scan chains.
