Lytham-TPK specification
========================

Lytham-TPK is the compressed-leaf triangle packer of a GPU's BVH build
engine. It takes each leaf of a BVH build (up to 16 vertices and 12
triangles, with the leaf's bounding box) and packs it into one or more
128-byte compressed blocks. Vertices are quantized to 16 bits per axis
inside the leaf's box, equal codes are merged, triangles are ordered into
edge-sharing strips, and vertices are stored as deltas from an anchor at a
per-axis bit width. A leaf that does not fit is split at the median of its
longest axis and both halves are packed again. The GPU carries 16 copies,
one per graphics cluster, chained on one configuration ring.

The block is one flat module, ``lytham_tpk``, in ASAP7 on RVT and LVT
cells only. Releases 1.0 and 1.1 run at 1.1 GHz and are signed off as the
level ``lytham_tpk``. Release 2.0 is the 1.2 GHz speed grade of the same
function, signed off as the level ``lytham_tpk_1200``, in the same outline
with the same pins and abstract, so that the chip takes it in place of
1.1. What is seen at the ports, including every bit of the block format,
is in the interface document (Lytham-TPK interface). This document
describes how the block is built and why.

Data flow
---------

The design point is one leaf every four cycles: four vertex beats and four
triangle beats per leaf, and one vertex per quantizer lane per cycle with
four lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
     - Macros
     - Latency (cycles)
   * - Leaf input
     - ``u_leaf_input``
     - skid buffers, leaf assembly, header capture, id to record slot lookup, malformed-leaf checks
     - none
     - 3
   * - Quantizer lanes
     - ``g_lane[0..3].u_lane``
     - binary32 subtract of the box minimum, multiply by the reciprocal, round and saturate, per axis
     - none
     - 6
   * - Vertex dedup
     - ``u_dedup``
     - hash, lane-to-bank crossbar, eight bank queues, exact confirm, canonical slots
     - 8 x 256x64
     - 6 without conflicts
   * - Strip former
     - ``u_strip``
     - triangle staging, neighbour masks, strip walk
     - 4 x 256x64
     - about 16
   * - Packer and fit loop
     - ``u_packer``
     - working set, anchor and widths, fit test, median split, block assembly
     - 4 x 256x128
     - 8, and 6 per split level
   * - Block writer
     - ``u_writer``
     - block FIFO, two 512-bit beats per block, two-entry output queue
     - 4 x 256x128
     - 6 to the first beat
   * - Configuration ring
     - ``u_ring``, ``u_cfg``
     - byte ring on ``ring_clk``, shadow, crossing into the core
     - none
     -

Leaves flow from the leaf input through the lanes and the dedup, then to
the strip former and the packer, then to the writer. The quantizer comes
before the dedup because equal 16-bit codes decode identically, so merging
on the code is exact, and the crossbar really is lane to bank. Triangles
go from the leaf input straight to the strip former and wait there for
their leaf's canonical slots.

There is no global stall. Every unit boundary is valid/ready with a
registered ready and a two-entry skid buffer, so no enable fans out across
the L in one cycle. Each leaf carries an 8-bit sequence number from the
leaf input onward, which pairs a leaf's vertex side with its triangle side
in the strip former and addresses its codes in the packer's vertex store.

Units
-----

Leaf input
~~~~~~~~~~

The vertex and triangle streams are registered at the pins and kept
independent. The box header is captured with a leaf's first vertex beat.
Vertex beats go on to the lanes as they come, at most four per leaf (the
fourth always carries the leaf's end, and further beats are dropped and
flag the leaf). The leaf's ids are kept in one of two id tables, so the
vertex stream can run one leaf ahead of the triangle stream, which is
its normal state because a triangle's ids can only be looked up once its
leaf's last vertex beat has arrived. Each triangle beat makes nine
lookups among 16 records and passes the triangles on as 4-bit record
slots, three triangles of 20 bits in one 64-bit word. The malformed-leaf
checks of the interface document are made here and travel with the
leaf's last triangle beat.

Quantizer lanes
~~~~~~~~~~~~~~~

Each lane computes three axis codes in six stages: the binary32 subtract
rounded toward zero in two, the 24 x 24 significand product in two, round
and saturate in one, and an output register. The product recodes the
reciprocal's significand into radix-4 Booth digits a cycle early, which
leaves 13 partial-product rows, and reduces them with a Dadda tree (the
reference document on the Dadda multiplier, sections "Description" and
"Algorithm example") through column heights 9, 6, 4, 3 and 2 before one
carry-propagate adder; the pipeline register sits after the third
reduction step. Rounding adds one half at the
integer point of the exact product and truncates, after a subtraction
that was itself truncated. This makes the code shift-invariant, which is
what lets neighbouring leaves on a common grid decode shared vertices
identically (the interface document, section "Quantization"). Round to
nearest even would not: with reciprocal 1.0 and box minima 0 and 1, a
vertex at 2.5 would round to 2 in one leaf and to 1.5 rounded to 2 in the
other, decoding as 2 and 3. The result is a pure function of the
coordinate, the minimum and the reciprocal, so equal positions always
give equal codes and the halves of a split reuse the leaf's codes.

``LANES`` is a package parameter and is 4. Fewer than four lanes cannot
sustain a leaf every four cycles (three give 5.33 cycles a leaf), and a
fifth or sixth lane would never be fed, because a beat carries four
records. The lanes run in lockstep without stalls inside; a small output
FIFO per lane and a credit count keep ``in_ready`` registered.

Vertex dedup
~~~~~~~~~~~~

Each vertex is hashed from its 48-bit code and the seed to a bank (3
bits), an index (8 bits) and a 36-bit signature. A bank entry holds the
signature and the vertex's local index. The plan also kept the global id
there, but nothing reads it back, so it is left out. A per-leaf address
filter in flip-flops (the 11-bit address of every entry that the leaf
wrote) decides whether a probe reads or writes, so a probe makes at most
one bank access. An untouched entry is written and the vertex keeps its
own slot. A touched entry is read, and a signature match is confirmed
against the 48-bit code of the named slot in a per-leaf code table in
flip-flops. Any mismatch leaves the vertex its own slot, which loses
compression but never merges two codes.

Two vertices of one beat on the same entry are ordered by lane: the lowest
makes the one bank access and the others compare against it or against
its read data. Bank queues of eleven entries, strictly in order per bank,
hold conflicting requests, so a read always sees every earlier write to
its entry. Copies of a position always land in one bank, so the queues are
sized for repeats rather than for uniform hashing. A queue model needs
eight entries. With the ready registered, a bank must keep room for a
whole beat of four requests less the one pop before they land, so three
more are needed. An equal address and signature fix every bit of the mixed code but
bits 0 and 11, which can only differ together, so the exact confirm
compares bit 11 of the stored slot's mixed code, one flip-flop per slot
rather than 48. Four leaf contexts
hold the filter, code table and slot assembly; every probe carries its
2-bit context, and a context is freed only after its leaf's last probe has
passed the exact compare, so a late read never meets a younger leaf's
codes. The probe takes six cycles without conflicts: hash; filter and
crossbar into the flip-flops at the bank; SRAM access; read data
captured; signature compare, code-table read and 48-bit compare; canonical
slot out. An assertion in the RTL checks that bound.

A leaf leaves the dedup a fixed ten cycles after its last beat rather than
as soon as its reads are back. The strip former and the packer run at
exactly one leaf every four cycles and cannot make up a leaf that a busy
bank queue delayed, so a late leaf would otherwise cost the stream a cycle
for good. With this hold a context is free sixteen cycles after the
leaf's first beat, which is as long as four contexts allow at that rate.
A read that comes back later than the hold still delays its leaf.

Format bit 2 turns merging off (from release 1.1). The probe, the table
and the context registers run exactly as before, and the bit acts after
the dedup's output register: with it set, the leaf's canonical slot *s*
reads *s* for every slot. The configuration is applied only with the
pipeline empty, so the bit never changes under a leaf in that register.
Release 1.1 added it as an ECO on the routed 1.0 layout
(``runs/09_eco_merge_off.rst``); from release 2.0 it is part of the RTL,
the model and the cases.

Strip former
~~~~~~~~~~~~

Each triangle word is written to staging macro (beat count mod 4), so one
macro is written in every cycle of a busy stream. A leaf's words are read
back one per cycle from a macro that is not being written in that cycle,
which an assertion checks. With the leaf's canonical slots, a 12-bit
neighbour mask is built for each edge of each triangle, and strips are
walked greedily: the lowest unused neighbour across the strip's last
edge, else a new strip at the lowest unused triangle. A mask rather than
a single lowest neighbour is needed, because three triangles can share
one edge once positions merge (the interface document gives the case). A
walk takes up to 12 steps, so three walkers work on successive leaves.

Packer and fit loop
~~~~~~~~~~~~~~~~~~~

The packer reads each leaf's 16 codes once into a working set and never
rereads the macros, even after splits. For a block (a subset of the
leaf's triangles in strip order, held as a 12-bit mask) it finds the used
vertices, the anchor, the signed deltas and the per-axis width, encodes
the triangles with continuation recomputed inside the block, and places
the vertices four per cycle. The fill accumulate and the compare against
the block's 1024 bits close in one cycle, since the next group's bit
offset depends on them. On overflow the longest axis is found, the
triangles are keyed by the sum of their codes on it, the median splits
them in two cycles, and both halves go back into the fit loop, left
first, with the right halves waiting on a small stack. The split depth
bounds median splits. Below it a half that still overflows is split by
strip order, so every leaf terminates, since one triangle always fits
(109 + 20 + 2 x 51 = 231 bits). In fact any seven triangles fit
(109 + 7 x 20 + 15 x 51 = 1014 bits), so only a whole leaf of eight or
more triangles can overflow and both its halves always fit: there is one
split level at most, the stack holds one right half, and the split depth
only chooses between a median split (depth 1 or more) and an order split
(depth 0).

Continuation is recomputed for each block because a split can separate a
triangle from the one it followed in the leaf's strip: a block that kept
the leaf's continuation flags would decode the triangle against the
wrong edge.

Block writer
~~~~~~~~~~~~

A FIFO of blocks in four 256x128 macros. A block is eight words, written
in two cycles and read as two beats of four words, under a fixed
four-cycle schedule at one block per leaf slot. ``blk_last`` marks the
second beat.

Each beat read from the macros is caught by its own capture register and
then moves into a two-entry output queue, which drives the ports.
``blk_valid`` and ``blk_last`` come straight from flip-flops, and
``blk_data`` from a 2:1 select between the two entries. The select is held
in 32 copies of the queue's read pointer, one for every 16 data bits, so
that each copy drives its own few select inputs near the pins. A beat
moves into an entry only if that entry was free at the start of the
cycle, so the entries' clock gates and data never wait on ``blk_ready``.

``blk_ready`` arrives late in the cycle (see `Timing budget`_), so it
reaches only the queue's read side, through a few gates: the read pointer
and its copies, the two valid bits, the flip-flops behind ``blk_valid``
and ``blk_last``, a register of ``blk_ready`` itself (``ready_q``) and
one that records a departure (``departed_q``). Everything else in the
writer works from registered state. A read is issued only while one of three
places is free (the capture register and the two entries), and the place
that a beat held is given back in the cycle after the beat leaves, when
``departed_q`` is set. A read therefore always finds its place, and
back-pressure never drops a beat. Writes come first: a read is not issued
in a cycle in which a block is taken or its upper half is written, so
the single-port macros never see a read and a write in one cycle, and a
read that finds the memories busy simply waits for the next free cycle. The writer's ready to the packer is low
in a cycle in which a read wants the memories. It is decided a cycle
ahead, with ``ready_q`` as the guess of whether the output drains.

The queue adds no cycle. Without back-pressure a block taken in cycle *n*
has its first beat on the port in cycle *n* + 6 and the second in
*n* + 7, as with the single output register that the queue replaced:

.. list-table::
   :header-rows: 1

   * - Cycle
     - First beat of a block taken in cycle *n*
   * - *n*
     - block taken, lower half registered for the macros
   * - *n* + 1
     - lower half written, upper half registered
   * - *n* + 2
     - read address registered (the upper half is written)
   * - *n* + 3
     - macros read
   * - *n* + 4
     - read data in the capture register at the end of the cycle
   * - *n* + 5
     - beat moves into a free entry
   * - *n* + 6
     - ``blk_valid`` high

While ``blk_ready`` is low the input keeps writing until the 128 slots of
the macros are full. With the input idle, a backlog drains at three beats
in five cycles, since a place comes back five cycles after its read. The
single output register with two places drained two beats in four cycles.
With the input busy, a block's two writes leave two cycles in four to the
reads, and a waiting read holds the writer's ready low, so after a long
stall the input can run below one leaf every four cycles until the
backlog has drained. This is as in releases 1.0 and 1.1.

Configuration ring
~~~~~~~~~~~~~~~~~~

``u_ring`` holds six byte registers, the shadow and a commit toggle on
``ring_clk``. The toggle crosses into ``core_clk`` through a two-flop
synchronizer, and ``u_cfg`` copies the shadow when the synchronized toggle
moves (a qualified crossing: the shadow has been stable for at least two
core cycles by then, and stays so for two ring cycles). The copy is
applied at the next leaf boundary after the pipeline drains, with the
input streams stopped after the leaf that the vertex stream is in, so
that both streams stop after the same leaf and the pipeline can drain.

In simulation, with both crossings taken on the first core edge, a leaf
whose first vertex beat is accepted on the fifth core edge after the ring
edge that sampled the commit, or later, has the commit. The interface
gives 8 edges, which allows 1.9 ns for the toggle's crossing: its bound of
one core period, a first synchronizer stage that resolves a cycle late,
and 0.23 ns for the difference between the two clock trees' insertion
delays. The ring-reset testbench measures both counts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - func
     - shift
   * - ``core_clk``
     - ``core_clk``
     - 0.833 ns (0.909 ns in releases 1.0 and 1.1)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Timing is signed off at SS 0.63 V 100 C for setup and at SS and FF for
hold, with 27 ps setup and 8 ps hold uncertainty and 5% OCV. The modes are
``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).

Both resets are active low and asynchronous at the pins. Each is taken
through a two-flop synchronizer in its own clock domain and one more
register per unit, and every other flip-flop resets synchronously,
because ASAP7's scan flops have no asynchronous reset. The minimum
lengths allow for the synchronizer (2 cycles), the tree (1), one cycle
for the synchronous reset to act behind a clock gate that the reset
itself opens, and the crossing that the reset must clear. 16 core cycles
(13.3 ns at 833 ps) and 8 ring cycles (80 ns) cover these with a margin of
about two. At power-up no
flip-flop holds a known value, and ``u_cfg`` would take in the unknown
state of its copy of the ring's reset if the core's reset ended first; so
at power-up the core's reset lasts until 66 core cycles after
``ring_rst_n`` falls (55 ns at 833 ps, 60 ns at 909 ps): 3 ring cycles
for the ring's synchronizer and register and 2 core cycles for the
core's synchronizer of it, with a margin of about 1.7 at 833 ps. From a running state the copy is known,
and a ring reset that reaches the core after its own reset ended restarts
``u_cfg``'s wait, so 16 core cycles suffice there.

After a core reset ``u_cfg`` holds the readies low until a settle window
has passed and the ring is out of reset (seen through the synchronizer of
``ring_rst_n``'s own synchronized copy), then loads the toggle, copies
the shadow and copies again if the toggle moved in the next three cycles
(``RECHECK``). Without the wait for the ring, a core reset that ended
before the ring's would copy a shadow that was not yet reset. The window
is 40 core cycles (``SETTLE_CYCLES``) from the end of the core's own
reset and runs on while ``u_cfg`` waits for the ring; with ``RECHECK`` it
watches the ring's reset until 46 core cycles after ``core_rst_n`` rises.
A ring reset whose pin falls before ``core_rst_n`` rises reaches
``u_cfg`` at most 3 ring cycles (30 ns) and 3 core cycles later, 39 core
cycles at 0.833 ns and 36 at 0.909 ns, so it is always seen and the core
comes back with the reset values. The window is counted in core cycles,
so this argument holds for core periods of at most 0.909 ns and at least
0.70 ns (30 ns in 43 cycles). A pin that falls up to 5 core cycles after
``core_rst_n`` rises is seen the same way at 0.79 ns or more (30 ns in 38
cycles), so the interface counts it as together from 0.80 ns. If the ring's reset comes back before the
copy is done, ``u_cfg`` waits for the ring again and copies as soon as
the ring is out of reset and the window has passed; the window does not
start again, because every ring reset that overlapped the core's has been
seen by its end. The readies are back about 50 core cycles after
``core_rst_n`` rises, or at most 3 ring cycles and 10 core cycles after
``ring_rst_n`` rises if that is later (46 core cycles at 0.833 ns, 43 at
0.909 ns). A ring reset alone sets the ring's bytes and shadow to the
reset values and clears the toggle. The core masks the toggle while its
copy of the ring's reset (``ring_rst_q``) is asserted and reloads it on
release, so the configuration in use does not change.

The mask and the toggle cross through separate synchronizers, so they
must never change on the same ring edge, or the core could see them in
either order. ``u_ring`` therefore ignores a commit from the edge at which
``ring_rst_q`` rises, by gating ``ring_in_commit`` with ``ring_rst``, which
rises one edge earlier. A commit taken before that moves the toggle at
least one ring cycle ahead of the mask and is applied. The reset clears
the toggle one edge after ``ring_rst_q`` rises, and on release ``u_ring``
leaves reset one edge after ``ring_rst_q`` falls. Shifts cross nothing,
so they are taken up to the edge before ``u_ring`` enters reset. The
interface's Resets section gives the resulting edges.

Full scan: every flip-flop is a scan flop (SDFH, whose QN output makes
chains invert), stitched by location into 16 chains after global
placement and stitched again after the clock tree, with the flops of each
leaf clock net next to each other in their chain. Neighbours in a chain
then mostly share their whole clock path, so shift paths need few hold
cells. Chains do not mix clocks, so ``ring_clk`` flops have a chain of
their own, and no chain ends on a synchronizer's first stage. Each
``scan_out`` port has a buffer of its own behind the chain's last flop,
which also drives logic. Clock gates
(``tpk_clock_gate`` on the kit's ICG cell) gate each lane, each bank queue,
the packer's stages and the writer, with their test enable on
``scan_en``. Each gate's enable includes its domain's synchronized reset,
because a synchronous reset must reach the valid, count and pointer
flip-flops behind a closed gate at power-up and after scan shift.

Timing budget
-------------

The period is 833 ps. Less 27 ps of uncertainty, about 42 ps of the 5%
derate, about 100 ps of clock to output at SS and about 20 ps of setup,
some 645 ps of a stage is logic, or 13 to 16 gates (715 ps at the 909 ps
of releases 1.0 and 1.1). The port budgets stay as absolute times, so
they lose all of the 76 ps. Inputs arrive 410 ps into the cycle and are
registered at once (``blk_ready`` after a few gates), which leaves
833 - 27 - 410 = 396 ps from the mean clock arrival to the capture
register. Outputs leave from flip-flops (``blk_data`` through a 2:1
select) and are due 455 ps before the next edge, which leaves 351 ps from
the launch. Port registers may sit at most 41.7 ps (5% of the period) from
the mean arrival. A macro read uses 240 ps (218 ps derated by 10%) plus
the wire to its capture flip-flop. The multiplier takes two stages, the
subtract two, round and saturate one. The fit loop is an 11-bit add and
compare in one cycle. The median of 12 keys takes two cycles. Placed
timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in, must be within 5% of the period before routing starts.

Changes for 1.2 GHz
-------------------

Release 2.0 keeps 1.1's function, units, latencies and floorplan, and
changes only what a run at 833 ps showed to fail. The baseline was 1.1's
RTL taken through the whole flow at 833 ps (``runs/10_baseline_833.rst``).
After routing, 281 endpoints failed, all of them behind input ports, and
every register-to-register class met once repair had done its work:

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline at 833 ps, routed
     - Change for 2.0
     - Latency
     - Cost
   * - ``blk_ready`` into the writer
     - -53.2 ps on 31 endpoints (-112.6 ps at the tree stage), into the
       data clock gate's enable, the read schedule and the macros' inputs
     - ``blk_ready`` reaches only a two-entry output queue's read side and
       two registers of its own (`Block writer`_)
     - unchanged, first beat 6 cycles after the block is taken
     - 546 registers net (the second 512-bit entry, 32 copies of the
       read pointer and control, less the four of the old last-bit
       pipeline) and two clock gates; synthesis gives 34,237 registers
       and 21,968 um² of cells, against 33,691 and 21,959 um²
   * - Stream inputs into the leaf input's skid registers
     - -17.5 ps (``tri_``, 154 endpoints) and -14.3 ps (``vtx_``, 96), 9
       cells deep, most of them hold cells
     - none in the end. The plan was to clock the input registers ahead
       of the mean arrival, within the port-skew bar, so that hold needs
       fewer cells; two trials broke the bar at SS before they removed
       the cells at FF (``runs/12_input_lead.rst``). With ``blk_ready``
       off the writer's clock gate the routed layout met setup here
       without a lead (``runs/11_first_pass_833.rst``)
     - unchanged
     - none; 3,429 hold cells stay behind the leaf input
   * - Lanes (subtract, multiplier) and the leaf input's fan-out into them
     - met; +5.0 ps worst within a unit, +10.9 ps across units
     - none
     - unchanged, 6 cycles
     - none
   * - Fit loop
     - met
     - none: the 11-bit fill add and the compare against the block's
       capacity stay in one cycle in ``u_packer.u_fit``
     - unchanged
     - none
   * - Hash probe
     - met
     - none: six cycles from issue to local index, which the RTL's
       assertion checks
     - unchanged
     - none
   * - Reset wait (``u_cfg``)
     - the bench's reset runs failed: readies 83 cycles after a late ring
       reset release, against 80
     - the settle window counts from the end of the core's own reset
       (`Clocks, resets and modes`_)
     - 46 cycles after a late ring release (83 before), about 50 after a
       core reset (unchanged)
     - none

The 2.0 RTL froze at ``fc829db``, the merge of the writer's registered
ready: with it, placement after repair came within 5.2 ps of the period
at SS (one packer macro's write enable), against the 41.7 ps (5%) that the
plan allowed, and the routed layout met setup and hold
(``runs/11_first_pass_833.rst``). Release 2.1 changes the RTL in one
place, the gate on the ring stage's commit input (`Clocks, resets and
modes`_), so that a commit on the edge at which the ring's reset register
rises is ignored rather than left to the two synchronizers.

A register stage in the lanes' multipliers, or a register in front of the
lanes' fan-out, would each cost a cycle of latency and about 600
registers, and no run has asked for them. They stay the first options if
the lanes lose their margin after routing at sign-off.

From release 2.1 the layout flow differs from 2.0's in hold repair and
port-buffer sizing (``NEXT_LAYOUT=1``, the default). The tree stage may
use the platform's hold buffers, and it keeps the port buffers out of
that repair, so that every port stays behind a plain buffer. The ECO stage
sizes a port buffer up from 85% of the slew limit on, because the
router's extraction reads some nets lighter than sign-off's (run record
17). On 2.0's RTL that flow gave 5,467 hold cells (438.4 um²) against
2.0's 7,510 (632.7 um²) and was signed off (run record 18). The 2.1
layout has 4,608 hold cells (362.2 um²), setup +23.1 ps and hold +9.5 ps
at sign-off (run record 20).

Memories
--------

All memories are the kit's single-port fakeram macros behind the wrappers
``tpk_sram_256x64`` and ``tpk_sram_256x128``. Read data is registered in
the macro; every macro input comes from a flip-flop next to the macro,
and every read is captured by a flip-flop before any logic.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Word
     - Accesses per four-cycle leaf slot, per macro
   * - Dedup banks
     - fakeram_256x64
     - 8
     - one entry
     - 2 on average; repeats of a position share a bank
   * - Strip former staging
     - fakeram_256x64
     - 4
     - three triangles
     - 1 write, 1 read
   * - Packer vertex store
     - fakeram_256x128
     - 4
     - two codes
     - 2 writes, 2 reads
   * - Block writer staging
     - fakeram_256x128
     - 4
     - a quarter beat
     - 2 writes, 2 reads

The vertex store and the block writer run at full use under a fixed
schedule, so splits and output back-pressure cost throughput, which the
interface allows.

Floorplan
---------

The outline is an L. With x east and y north, the notch (x > 0.6 W,
y > 0.55 H) belongs to the neighbouring ray-box test unit. It gets
placement and routing blockages on every layer and no pins.

The outline was set at RTL freeze from the frozen netlist's own routed
cells, because scan, the clock tree, hold and timing repair add 8 to 24%
after synthesis and a guess from the first synthesis left the L too
loose. A routed layout of the frozen netlist held 26,699 um² of logic and
tap cells, and the 20 macros with their 2 um halos take 26,025 um² of the
L (the macros alone 19,660 um², 12 of 16.72 x 42.0 um and 8 of
16.72 x 84.0 um). The free area of the L is sized for 62% utilization at
routing, which bounds the outline's box at 84,300 um² (a sign-off
goal). ``flow/outline.tcl`` takes both figures from
``flow/outline_figures.txt`` and writes ``flow/outline.mk``: a box of
290.304 x 289.44 um (84,026 um²) on the 0.432 um site grid and the
2.16 um row grid, the notch from x = 174.528 um and y = 159.84 um, and an
L of 69,021 um², of which the routed cells are expected to fill 62.1%.

Macros stand upright with their M4 pins on the long west edge. They go in
back-to-back pairs, R0 beside MY, so that the pin sides of neighbouring
pairs share one channel of about 12 um, with 8 um channels at a row's ends
and 2 um between backs. The two rows of the north band stand 2.16 um
apart, because the lower macro's top pin lies at its edge and the router
shorted it to the upper macro's supply pin when they touched. The row of
sites just under the notch line stops at the notch too, since the notch's
obstructions take its upper rail. A row of three pairs of 256x64 is then about
146 um wide, and two pairs of 256x128 about 99 um.

* North band of the west arm: two rows of three pairs of 256x64, the
  strip former staging at the west end and the dedup banks east of it.
  The ring pins enter through the channel at the row's west end.
* South edge of the west arm: the packer vertex store, two pairs of
  256x128, ending at least 20 um west of the notch line, so that a
  corridor of cells joins the west arm to the south arm.
* South arm, under the notch: the block writer staging, two pairs of
  256x128. The packer and writer logic fill the south arm below them,
  beside the corridor, with the ``blk_`` pins on the south edge.

Logic follows the data: the leaf input along the west edge under the
north band, the lanes across the middle of the west arm, the crossbar
between the lanes' east ends and the dedup array, the strip former's
logic under its macros, and the packer in the corridor and the south
arm. Keeping the dedup array in the west arm keeps the crossbar out of
the inner corner, where only the packer's traffic crosses.

Pins are on M4 and M6 on the west edge and on M5 and M7 on the north and
south edges, at least four tracks apart. Signals route on M1 to M7. The
power grid has rails on M1 and M2, straps on M5 and M6 (over the macros
too, meeting their M4 supply pins), and a mesh on M8 and M9 that brings
the supply in; M8 and M9 carry no signals. Static drop is limited to 3%
per rail. The limits state 3 mW per 256x64 macro and 5 mW per 256x128
macro, 76.0 mW for the 20 of them, and the power check adds these to the
power that the macros' typical Liberty gives on the workload (63.3 mW in
the 1.1 release run, 68.8 mW in the 2.0 runs at 833 ps): 139.3 mW and
144.8 mW of macro power, both estimates.

The clock enters at the middle of the west edge. The tree is built for
the registers alone; then each macro's clock pin is hung on it behind a
buffer of its own, on the tree net that brings the macro nearest to 50 ps
ahead of the flip-flops that drive its inputs, so that their clock to
output covers most of the macros' 50 ps hold requirement and every read
gains the lead. The lead is aimed for at the fast corner, where hold is
judged and where the tree's delay shrinks by about half while the
macro's own wire does not, so the macros are about 100 ps ahead at the
slow corner; the paths into them have more than 250 ps of setup to spare
there. The first choice is made on placement parasitics. Before global
routing the choice is made again on global-route parasitics, each try
routed incrementally, and the macro's buffer moves next to its tap, so
that a trunk net gains one pin and a short stub while the buffer drives
the long wire to the macro. At extraction all 20 macros lead the
registers that drive them, by 15 to 72 ps at FF and 45 to 162 ps at SS,
and 715 hold cells pad macro inputs, against 5,721 with the first choice
alone aimed at SS.

In 1.x the tree stage put buffers on the clock pin of the writer's ready
register (``u_writer.in_ready_q``) when its clock leaf sat more than 5 ps
ahead of the mean arrival, because the register took ``blk_ready``, whose
budget counts from the mean; the 1.0 layout got one, which took the leaf
from 15.7 ps ahead to 13.9 ps behind. In 2.0 the register works from
registered state alone, and the step is gone from the tree stage. On the
2.0 release layout it had added nothing, since the leaf sat 6.9 ps behind
the mean, and the flow without it gives that layout byte for byte
(run record 16).

Size
----

The plan estimated about 82,000 placed instances at ``LANES`` = 4. The
first synthesis gave 147,002 cells (34,654 of them registers) and 22,150
um² of standard cells, so the planned size is corrected to about 150,000
synthesized cells and about 165,000 placed instances with scan, taps and
repair. The lanes are about 10,000 cells each, under their estimate; the
dedup (31,000), the packer (40,000), the leaf input (19,000) and the
strip former (11,000) are each two to five times theirs, mostly in
registers that the plan's structure needs: leaf contexts, bank queues,
working sets, the block register and the input skid buffers. The count
per unit is in the run records.

``LANES`` stays at 4, since fewer lanes cannot sustain a leaf every four
cycles and a fifth is never fed. The first full pass removed a global id
that was stored and piped but never read, which brought the count to
143,578 synthesized cells (33,692 registers) and 168,649 placed logic
cells with 6,198 taps after the clock tree, hold and timing repair. A
whole sign-off run of the block took about 100 minutes on six to eight
cores, within the machine's memory.

The outline follows from the count, as the floorplan section derives it.
At routing the logic cells and taps fill 62.2% of the L's free area.

Verification
------------

The interface document and the reference model (``model/``) come first.
The self-checking testbench is written from the interface document
alone, by a different author than the RTL, and checks every block
against blocks that the model wrote into ``tests/cases/``; the model also
decodes every block it writes back to the leaf's triangles. Its runs:

* a sustained no-split workload with repeated positions, which prints
  ``FIGURE cycles_per_leaf`` and gives the activity for power;
* splits at every depth and the order fallback;
* dedup hazards: same beat, back to back, hash collisions, bank
  conflicts of all four lanes;
* malformed leaves, and edge cases of the quantizer and the strip walk;
* back-pressure on every port;
* configuration commits in mid-traffic and back to back;
* each reset alone in mid-traffic, both together, at the minimum length,
  in each cycle of the commit crossing, with an access in the first
  cycle after each reset;
* a short run after scan shift.

Four more runs cover format bit 2: leaves with repeated codes in one beat
and across beats under bit 2 at 0 and at 1, including leaves that split
only because nothing merged (``nomerge``); a sustained workload with bit
2 set, whose cycles per leaf are reported without a target
(``nomerge_sustained``); and commits that flip bit 2 between leaves in
mid-traffic, on two seeds (``flip``). The sign-off command takes at most
twelve runs in a bench, so the four run there as a second bench of the
same top, which its coverage and mutant checks use and its bench check
does not. From release 2.0 the testbench and its cases are held as they
stood at release 1.1, and the design meets them unchanged, with the
bench's clock at 0.833 ns.

A seventeenth run, in the second bench too, takes the held testbench's
``edges`` run over an own case, ``alignment`` in ``tests/own_cases/``.
Its leaves put each coordinate 24 to 253 binades from the box minimum,
with either one the larger and with signs that differ or agree, and each
difference next to a rounding point, so that a subtractor whose shift cap
reads too few bits of the exponent gap changes codes at the ports. The
held cases have no gap of 128 or more between a coordinate and a box
minimum that are both normal, with a positive difference. Two faults in
the sign-off configuration cut the cap to bits 6:5 of the gap, one for
each order of the operands; with either, the held runs pass and this run
fails (``make own-cases``; the run record "The subtractor's shift cap,
and the own case of exponent gaps"). ``make bench`` runs all seventeen.

A second testbench beside the held one, ``tb/ring_reset_tb.sv``, drives a
ring reset against shifts and commits on each of the six ``ring_clk``
edges after the pin falls and after it rises, at five phases of the pin,
with and without traffic, and checks that a commit is applied exactly
when ``ring_out_commit`` passed it on. It also commits under back-to-back
leaves and checks the first leaf that must have the commit. It runs four
times, with the core's two synchronizers in step, with the toggle's
0.832 ns or 1.9 ns late, and with the ring reset's 0.832 ns late, each
forced at the synchronizer's first stage so that nothing else sees the
delay (``make ring-reset``, run by ``make bench`` and CI).

Assertions in the RTL cover the probe latency and the strip former's
staging schedule. A four-state simulation checks that no control output
is unknown after reset.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

On the 2.0 RTL the sign-off draw gives 27 of 30 mutants caught over all
modules and 17 of 20 in control logic (``make bench-signoff``, the
function checks of the first 2.0 pass). Six survive. Four change no
output under any sequence of inputs that the interface allows, including
resets of the minimum length, commits at any cycle, scan shift with
``scan_en`` and ring resets, so no test can catch them; they were argued
in release 1.x and the RTL around them is unchanged. Two can be seen at
the ports but are not reached by the runs of the held testbench, which
from release 2.0 stands as it was at 1.1. They are listed as misses.

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Change
     - Outcome
   * - 17 (all)
     - ``tpk_writer.sv``, ``u_writer.room_left``
     - the 128-slot bound read as 130 when a read goes in the same cycle
     - visible: the writer could take a block while its 128 slots are
       full and a read is leaving, and overwrite an unread block. The
       back-pressure runs fill the writer only while ``blk_ready`` is low,
       when no read goes, so they never meet that cycle. A miss.
   * - 107 (control)
     - ``tpk_cfg.sv``, ``u_cfg.seen_q``
     - the reload of the last-seen toggle in ``RUN`` lost
     - visible: after a ring reset alone, following an odd number of
       commits, the core copies the shadow's reset values. The reset runs
       follow such a ring reset with a commit or a core reset, which hide
       it. A miss.
   * - 104 (control)
     - ``tpk_lane.sv``, ``g_lane[2].u_lane.valid_q``
     - reset of the stage valid bits lost
     - no port sequence reveals it
   * - 106 (control)
     - ``tpk_pack_assemble.sv``, ``u_packer.u_assemble.u_s3_gate``
     - reset taken out of the gate's enable
     - no port sequence reveals it
   * - 16 (all)
     - ``tpk_pack_store.sv``, ``u_packer.u_store.g_store[2].u_capture_gate``
     - gate's enable stuck at 1
     - no port sequence reveals it
   * - 23 (all)
     - ``tpk_sync.sv``, ``u_cfg.u_toggle_sync.stage2_q``
     - synchronized commit toggle inverted
     - no port sequence reveals it

**Lane 2's valid bits without their reset.** During a reset the five
valid bits of the lane keep shifting in ``in_valid`` instead of clearing
at once. ``in_valid`` needs the registered readies of all four lanes,
which the reset clears at its first edge, so from the second reset cycle
only zeros enter and the bits are empty six cycles into the reset. The
reset reaches the lanes for at least 16 cycles, and the data registers
that the stray bits load meanwhile are read only behind the output valid
and the queue count, which the reset clears. Only a reset shorter than
the interface's minimum tells the two apart.

**Stage 3 gate of the block assembly without the reset.** Behind this
gate there are only data registers (``s3_first_q`` to ``s3_base_q``),
while the stage's valid bit is on the free-running clock with a reset of
its own. The gate is open at every edge that loads a one into
``s3_valid_q``, so the stage's data are fresh whenever it is valid. The
stale data held over a reset only reach registers that are again read
behind a valid bit, or that the first group of the next job starts
afresh (the block register from zero, the running offsets from the
job's base).

**Capture gate of packer store macro 2 always open.** The capture
register then takes the macro's read data at every edge, not only at the
edge after a read returns. The packer reads ``capture`` only in the cycle
after that edge, when ``fetch_valid_q[2]`` is high, and both designs load
the same read data there. The two stay in step because a read is never
issued on a pair that is being written in that cycle. In every other
cycle the register's value is unused, so only the macro's power changes.

**Commit toggle inverted after its synchronizer.** ``u_cfg`` only ever
compares the synchronized toggle with ``seen_q``, and ``seen_q`` is only
ever loaded from the synchronized toggle itself. A core reset puts the
state machine in ``WAIT_RING``, and no comparison is used before the
first copy after the settle window has loaded ``seen_q``, so the reset
value of ``seen_q`` is never compared. From then on the inversion stands on
both sides of every compare, and each commit is seen in the same cycle
as in the design.
