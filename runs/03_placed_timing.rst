Placed timing at the last landing
=================================

The CI flow (``make ci`` in a clean checkout of commit c88f0ca, 8 threads)
synthesized 149,085 cells (35,825 registers) and placed them on the
293.76 um L at 60.6% of the rows and 59.3% of the L's free area, in
8 minutes 18 seconds for the whole of ``make ci``. Placed timing at SS::

    wns max -103.94
    tns max -2252.13
    u_dedup.lane_ready_q/D                 -103.94
    u_writer.read_beat_q[8]/D               -67.88
    u_writer.read_beat_q[7]/D               -61.95
    u_writer.in_ready_q/D                   -56.48
    u_packer.g_set[3].used_q[10]/D          -44.01

This misses the target of -45 ps. The ten-entry dedup queues made the
dedup's ready cone longer than in the run before (-88 ps there with eight
entries and the older ready), and the writer's schedule still has
``blk_ready`` arriving 410 ps into the cycle ahead of its read counter.
The flow runs no timing repair after placement; a repair step after
global placement and further RTL work on these four paths were in
progress and are not part of this run.

The placed design has no SLVT cell (28,705 LVT and 139,997 RVT instances
in the placed DEF, taps included). The early sign-off run passed its
sdc, constrained, exceptions and tap checks in both modes, and the
equivalence check proved the placed and synthesized netlists equal to
the RTL in 57 s.
