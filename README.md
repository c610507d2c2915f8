# Lytham-TPK

Lytham-TPK is the compressed-leaf triangle packer of a GPU's BVH build
engine. It takes BVH leaves of up to 16 vertices and 12 triangles on two
input streams, quantizes the vertices to 16 bits per axis inside the leaf's
box, merges equal positions through a hashed dedup, orders the triangles
into edge-sharing strips, and packs each leaf into one or more 128-byte
blocks on a 512-bit output stream, splitting a leaf that does not fit. It
is one flat block in ASAP7 on RVT and LVT cells, clocked at 1.1 GHz, with
20 SRAM macros in an L-shaped outline.

![Routed layout](doc/images/routed.png)

The block is built from the RTL to a routed GDS by `make final`, and the
whole sign-off run has been made on it in both modes at SS, TT and FF.
It is not signed off: the items that are still open are listed under
[Open items](#open-items), and the sign-off miss in `signoff/pending`.

**RTL freeze** is declared at commit `b134541`, the last change to `rtl/`
and `design.json`. From here an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it (`flow/outline.mk`):
a 293.76 x 293.76 um box with the north-east notch above x = 176.256 um and
y = 162.0 um, an L of 70,813 um², of which 44,788 um² is free after the 20
macros and their 2 um halos; at routing the logic cells and taps fill 59.6%
of that free area (61.4% of the rows).

## Targets and results

Figures are from the whole sign-off run `full4` on the layout of commit
`1104065` (RTL `b134541`), built by `make final` from a clean synthesis,
and from the project's own scripts on the same layout; `runs/06_full_pass.rst`
has the verdict lines and `runs/signoff.csv` the recorded figures. CI
rebuilds the same layout (the same inputs gave the same DEF on 6 and 8
threads).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps uncertainty, 5% OCV | worst setup slack +10.3 ps in func at SS (shift +452 ps) | `full4`, slack |
| Hold, both modes | no violation at any corner | worst hold slack +6.2 ps at FF | `full4`, slack |
| Clock tree | clock slew at most 60 ps, port registers within 30 ps of the mean | slew 28.1 ps, port skew 43 ps (within 5% of the period); insertion 390 to 469 ps, skew 79 ps at SS | `full4`, clocks; `make layout-report` |
| Macros clocked ahead of their drivers | about 50 ps | 14 macros up to 59 ps ahead, 6 up to 22 ps behind (open) | `make layout-report` |
| Hold cells | about 5,000 | 11,671 (open) | flow logs, `runs/06_full_pass.rst` |
| Throughput without splits | one leaf every 4 cycles | 4.00 cycles per leaf | bench `+test=workload`, goals |
| Testbench | every run passes, under 40 s | 12 of 12 runs, 2.2 s | `full4`, bench |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.9% of branches | `full4`, coverage |
| Mutants | 85% (all), 70% (control) | 93% and 85% | `full4`, mutants |
| Gate-level bench | synthesized and final netlists | pass, 24 of 24 | `full4`, gatesim |
| Equivalence | final netlist equal to the RTL | proved (sign-off equiv and rtl; own check in 68 s, scan held off) | `full4`; `make equivalence` |
| Routing | signals on M1 to M7, no violation | 0 router violations, 0 DRC beyond the kit's stock markers, LVS pass | `full4`, routing, drc, lvs |
| Static IR drop | 3% per rail | 1.68% (11.8 mV) | `full4`, ir |
| Power | reported | 216.9 mW at TT on the workload, 2.6 mW leakage | `full4`, power |
| Electrical | a buffer at every switching port | `ring_rst_n` has none (open) | `full4`, electrical |
| Size | corrected plan of about 150,000 synthesized cells | 143,578 synthesized cells (33,692 registers), 168,649 placed logic cells, 6,198 taps | `full4`, size, placement |
| Vt | RVT and LVT only, zero SLVT | 0 SLVT; 136,402 RVT and 32,247 LVT logic cells (LVT 13.6% of the area) | `make layout-report` |
| Utilization of the L after macros and halos | 62% at routing | 59.6% | `make layout-report` |
| Scan | full scan, 16 chains, no mixed clocks | 33,692 scan flops in 16 chains, each shifted through in simulation | `make scan-shift` |
| Reset | no control output unknown after reset | RTL passes; final netlist fails at the 16-cycle minimum (open) | `make reset-x`, `make reset-x-netlist` |
| Hand-off views | abstract, netlist, parasitics, timing models | written and checked | `make views` |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-tests, checks that the committed test
cases are what the model writes, runs the sign-off command's lock, design,
testbench and mutant checks, the four-state reset check of the RTL, then
the whole layout flow at full size to a routed GDS, the floorplan check on
the placed design, the sign-off command's early checks, the route check
(no router DRC violation and no negative slack that `signoff/pending`
does not list), the equivalence check of the final netlist against the RTL
and the scan shift simulation of the final netlist. `.ci/run` installs what
it needs and calls it.

The whole sign-off run and the project's own figures:

    make signoff

rebuilds the design from the RTL to GDS, runs `signoff run
signoff/lytham_tpk.toml`, and then the layout report (Vt, utilization of
the L, clock tree), the four-state reset check and the scan shift of the
final netlist. A whole run took 118 minutes on 8 cores (`full4`) on this machine.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make views` (abstract, netlist, parasitics and timing models
for chip integration), `make pictures`, `make layout-report`,
`make coverage`, `make scan-shift`, `make reset-x-netlist`,
`make synth-units` (cell count per unit), `make bench` (the testbench
without the sign-off command), `make model`.

The project needs the installed sign-off command, `signoff`, and the
tools named in `tools/README.rst` (synthesis, placement and routing,
simulation and equivalence), with Verilator, OpenROAD, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff
run signoff/lytham_tpk.toml` counts as signed off.

The block is one level, `lytham_tpk`, with no hardened partition inside,
so there is no hierarchy to time flat: the sign-off command's timing is
already the flat timing of the whole block.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, model |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, scan shift and reset testbenches, simulation models of the macros |
| `tests/` | case generator, model self-tests and the generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, clock tree and placement settings and scripts |
| `scripts/` | technology set-up, floorplan, route and view checks, layout report, pictures, bench and coverage runners |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | run table, run records and `signoff.csv` |

## Open items

- **Electrical, `ring_rst_n`** (listed in `signoff/pending`). Timing
  repair after the clock tree removed the buffer that placement gave this
  port, so the pin drives its reset synchronizer's first flop directly. A
  guard that restores port buffers after that repair was tried, but as
  written it also buffered `blk_ready` and 18 more ports and left
  -18.2 ps of setup in the flow, so it is not in. A narrower rule, and a
  new whole run, come next. `full4` printed FAIL, since the row was added
  after it; `signoff run --only electrical` on the same layout then read
  OPEN.
- **Four-state reset check of the final netlist** (`make
  reset-x-netlist`) fails at the interface's minimum core reset of 16
  cycles: from power-up the ring's reset synchronizer is unknown for about
  three ring cycles, and the core's configuration state machine takes in
  that unknown before the ring's reset reaches it. Silicon resolves it to
  one of two legal states, which both restart the wait, and the check
  passes with 40 cycles, but the check as specified fails and stays
  listed. CI does not run it.
- **Macro clock lead and hold cells.** The macros are hung on the tree by
  a choice made on placement parasitics; at extraction six of them lag the
  registers by up to 22 ps instead of leading by 50, and hold repair needs
  11,671 cells against the 5,000 planned.
- **Setup margin** is thin: +10.3 ps at sign-off, and the flow's own final
  report reads +1.6 ps, so a layout change can move it below zero.
- **Mutants that survive**: two of the main draw (a capture clock gate
  that is only open more often, and the commit toggle's synchronizer
  inverted), which no port input can tell apart by our reading of the RTL,
  and three of the control draw that were not looked at.
- **Estimates**: the fakeram macros have typical-only timing views and
  stated power, so paths through them, power and IR drop are estimates;
  the drop is fed over the M9 straps, not real bump positions.
- **Not done**: metal fill (filler and decap cells fill the rows), and no
  power recovery on the LVT cells that repair chose.
