Throughput against the dedup's bank loads
=========================================

The interface promised one leaf every four cycles without splits for
every leaf, while the specification's Vertex dedup section says that a
read coming back later than the hold delays its leaf. This probe measures
the rate on the RTL for leaves that load the dedup's banks in chosen
ways, to find the condition that the interface can state.

Each bank is one single-port macro and serves one probe a cycle. A probe
is the first lane of a code within one vertex beat (``u_dedup``'s
``in_unique``), so a code that a leaf repeats in *k* beats probes *k*
times. The bank is bits 2:0 of the hash address.

The probe is ``make throughput-probe``: the generator writes 153 case
folders of full leaves (4 + 4 beats, 16 records, 12 triangles, each one
block in the model under the reset configuration), and a testbench of its
own sends each folder back to back with ``blk_ready`` high, checks every
block against the model's and reports cycles per leaf at the vertex port.
The run below is on the RTL of ``0eaaf7d`` (release 2.1's, unchanged since), 153 runs in 61 s on
four processes, all blocks matching.

Results
-------

"Probes" and "codes" are the largest count in one bank of one leaf, per
beat and per leaf. "Steady" leaves out the first 16 leaves.

.. code-block:: text

   class               probes codes  cycles/leaf    steady
   mesh                     9     7   4.000          4.000
   pool_spread             11     5   4.008-4.039    4.000-4.045
   b4_beat                  4     4   4.000          4.000
   b4_last_first            4     4   4.000          4.000
   b4_pairs_reads           4     4   4.000          4.000
   b4_walk_reads            4     4   4.000          4.000
   rep_every_beat           4     3   4.000          4.000
   rep1_plus3               7     4   6.882          7.000-7.009
   rep4_twice               8     4   7.858-7.866    7.973-7.991
   rep4_every_beat         16     4   15.709         16.000
   b5_bank                  5     5   4.929-4.937    5.000-5.009
   b6_bank                  6     6   5.898-5.913    5.982-6.000
   b6_rand_bank             6     6   4.000          4.000
   a16_rand_addr           16    16   9.866-10.094   9.937-10.261
   a16_same_addr           16    16   15.709         16.000
   burst16_even_reads      16    13   5.465          5.468

Every class whose leaves make at most four probes in every bank ran at
4.000 cycles a leaf, in every arrangement tried: all four in one beat, in
the last beat of one leaf and the first of the next, all 1,225 ordered
pairs of the 35 placements of four probes, and a random walk over them.
Four different codes a bank is not enough: four codes each repeated in
two beats run at 8, and in every beat at 16. When every leaf puts *P* > 4
probes in the same bank, the stream runs at *P* cycles a leaf, 16 at
most. Single heavy leaves are absorbed by the bank queues (a burst of up
to 9 probes followed by three light leaves costs nothing), so the
condition is sufficient, not necessary: 145 of the 384 mesh leaves
exceed it and the mesh still runs at 4.000.

The interface's Flow control section now states the condition in probes
and the slowest rate.

Check on a bad design
---------------------

With the dedup's bank queues cut from 11 entries to 6 (not committed),
the probe failed: 18 runs failed their checks and classes within four
probes a bank ran at up to 6.929 cycles a leaf, so the report exited 1.

Not covered
-----------

Only the reset configuration (seed 0, format 0x00, depth 4), only full
leaves, and only random covering triangles and mesh strips were run.
Format bit 2 and other seeds were not. The generator's queue model, which
predicts the dedup's start cycles for 26,137 of 26,138 leaves, is fitted
to these runs, not derived from the RTL.
