First synthesis: cell count and lane count
==========================================

The whole RTL was synthesized at the slow corner (SS 0.63 V 100 C) on RVT
and LVT cells, with registers kept as written, and again with the units
kept apart to count them (``make synth-units``, at commit 03a70ef).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - ``tpk_leaf_input``
     - 18,875
     - 6,000
   * - ``tpk_lane``, each of four
     - 9,935 to 10,369
     - 14,500
   * - ``tpk_dedup``
     - 31,068
     - 8,000
   * - ``tpk_strip``
     - 11,185
     - 4,000
   * - ``tpk_packer``
     - 40,462
     - 8,000
   * - ``tpk_writer``
     - 5,455
     - 3,500
   * - ``tpk_ring``, ``tpk_cfg``
     - 708
     - 600
   * - whole block
     - 148,510 (147,002 flat, 34,654 registers)
     - 82,000 placed

The lanes came in under their estimate, and every other unit well over
it. Most of the difference is registers: the dedup keeps four leaf
contexts and eight bank queues of 80-bit entries, the packer four 768-bit
working sets, a 1024-bit block register and its assembly pipeline, and
the leaf input two-entry skid buffers on 704-bit and 256-bit beats and two
id tables.

``LANES`` stays at 4. Fewer lanes cannot carry a leaf every four cycles,
and the lanes are only 27% of the cells, so two lanes would save about
20,000 cells at half the throughput. Following the plan's rule, the
planned size in the specification is corrected to the count instead of
the function being cut.

The count is above the size at which the sign-off command is known to fit
this machine in one level (about 110,000 synthesized cells on ASAP7), so
a whole sign-off run of this block may run out of memory. That is an
open risk for the first full pass, not checked yet.
