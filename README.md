# Lytham-TPK

Lytham-TPK is the compressed-leaf triangle packer of a GPU's BVH build
engine. It takes BVH leaves of up to 16 vertices and 12 triangles on two
input streams, quantizes the vertices to 16 bits per axis inside the leaf's
box, merges equal positions through a hashed dedup, orders the triangles
into edge-sharing strips, and packs each leaf into one or more 128-byte
blocks on a 512-bit output stream, splitting a leaf that does not fit. It
is one flat block in ASAP7 on RVT and LVT cells, with 20 SRAM macros in an
L-shaped outline. Main holds release 2.0, the 1.2 GHz speed grade of the
1.1 block, a drop-in for the same outline, pins and abstract.

![Routed layout](doc/images/routed.png)

## Releases

| Release | Clock | Commit | Sign-off configuration | Verdict | Run |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 1.1 GHz | `050819c` | `signoff/lytham_tpk.toml` at that commit | SIGNOFF PASS | `runs/07_closure.rst` |
| 1.1 | 1.1 GHz | `a4e2b50` | `signoff/lytham_tpk_eco1.toml` at that commit | SIGNOFF PASS | `runs/09_eco_merge_off.rst` |
| 2.0 | 1.2 GHz | `c83863e` (main carries documents since, and a tree-stage change that gives the same layout byte for byte, `runs/16_next_layout.rst`) | `signoff/lytham_tpk_1200.toml` | SIGNOFF PASS (29 passed) | `runs/14_release_2_0.rst` |

`make release RELEASE=1.0` (or 1.1, 2.0) rebuilds a release from its own
commit in a worktree under `build/release-RELEASE/` and runs its `make
signoff` there. It is not run in CI. Note that the sign-off command's lock
check reads the locked files beside the project, which now hold 2.0's
limits and the 1.1 testbench, so a 1.x rebuild reads the lock as it stood
at its release only where the locked files are laid out as they were then;
elsewhere its lock check does not match. The layout half was run for 1.0
and 1.1 in such worktrees (`runs/15_release_rebuilds.rst`): both final
DEF files came out byte for byte equal to their release runs'. A 2.0
rebuild checks out `8476750`, which has `c83863e`'s design, flow and
sign-off files and the figures its release run recorded.

Release 2.0 keeps 1.1's function (format bit 2, which turns merging off,
is now part of the RTL, the model and the cases) and changes what a run of
1.1 at 833 ps showed to fail (`runs/10_baseline_833.rst`): `blk_ready`
reaches only a two-entry output queue in the writer, and the core's wait
after a reset counts from the end of its own reset. The specification's
section "Changes for 1.2 GHz" gives each class and its fix.

## Targets and results

The 1.1 column is from its release run on `a4e2b50`. The 2.0 column is
from the 2.0 release run, `make signoff` with `-j 6 --record` on a clean
clone of `c83863e` (`runs/14_release_2_0.rst`), unless the row names
another run. `runs/signoff.csv` has the recorded figures.

| Target | Specification | 1.1 (`a4e2b50`) | 2.0 (`c83863e`) |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 909 ps in 1.x, 833 ps in 2.0, 27 ps uncertainty, 5% OCV | worst setup slack +5.2 ps | worst setup slack +7.2 ps (`blk_ready` into the writer's queue head) |
| Hold, both modes | no violation at any corner | +6.2 ps at FF | +8.0 ps at FF (`vtx_data[472]` into the leaf input), +17.3 ps at SS |
| Electrical | slew, capacitance, a buffer at every switching port | 13 of 13 | 13 of 13 (the scan outputs of chains 1 and 2 sized up by the ECO stage) |
| Clock tree | clock slew at most 60 ps, port registers within 5% of the period of the mean | slew 28.4 ps, port skew 16.6 ps | 16 of 16: clock slew 34.3 ps, port skew 17.6 ps at SS against 41.7 ps; insertion 390 to 441 ps, skew 52 ps at SS (`make layout-report`) |
| Constraints | every port and endpoint constrained, exceptions with their reasons | pass | pass: sdc 21 of 21, constrained 19 of 19 (141,600 timed endpoints), exceptions 3 of 3 (12 exceptions, each with its reason, 208 endpoints) |
| Hold cells | about 5,000 | 7,371 | 7,510 (3,429 behind the leaf input, 680 behind the scan inputs), `make closure-report`; over the plan. Three attempts are recorded: two early-clock trials (`runs/12_input_lead.rst`) and the platform's hold buffers (`runs/13_hold_buffers.rst`, 5,225 cells at +2.2 ps of setup, not in 2.0) |
| Throughput without splits | one leaf every 4 cycles | 4.00 cycles per leaf | 4.00 |
| Testbench | every run passes, under 40 s | 12 of 12 and the 4 runs of bit 2 | 16 of 16 against the locked 1.1 bench at 0.833 ns |
| Coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% |
| Mutants | 85% (all), 70% (control) | 93%, 90% | 90% (27 of 30), 85% (17 of 20); survivors 17 and 107 visible at the ports (open items) |
| Gate-level bench | synthesized and final netlists | 24 of 24 | 24 of 24 |
| Equivalence | final netlist equal to the RTL | proved; rtl check all but 10 points | proved against the synthesized netlist; against the RTL all but 6 of 34,238 register next states, which 64 random runs of 20,000 cycles settled |
| Routing | signals on M1 to M7, no violation | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Static IR drop | 3% per rail | 1.67% VDD, 1.59% VSS | 1.75% VDD, 1.66% VSS |
| Power | reported | 217.7 mW at TT on the workload at 909 ps | 229.0 mW at TT on the workload at 833 ps: 144.8 mW in the macros (an estimate: 68.8 mW from their typical Liberty and the limits' stated 76.0 mW, which the power check adds), 15.9 mW clock tree, 39.2 mW registers, 29.1 mW other logic, 2.6 mW of it leakage; 268.1 nJ for the workload against 274.0 nJ in 1.1 |
| Outline | box at most 84,300 um², 1.1's outline, pins and abstract | 84,026 um² | 84,026 um², the same outline; abstract equal to 1.1's byte for byte (sign-off's rebuilt check) |
| Utilization of the L after macros and halos | 62% at routing | 61.5% | 62.0% (`make layout-report`) |
| Size | about 150,000 synthesized cells | 143,298 synthesized | 145,357 synthesized (34,237 registers), 166,864 placed instances without fill, decap and taps |
| Vt | RVT and LVT only, zero SLVT | 0 SLVT, LVT 15.3% of the logic area | 0 SLVT, LVT 15.2% |
| Scan | full scan, 16 chains, no mixed clocks | 33,692 flops in 16 chains | 34,237 flops in 16 chains, each shifted through on the final netlist (`make scan-shift`) |
| Reset | no control output unknown after reset | pass | RTL and final netlist pass |
| Hand-off views | abstract, netlists, parasitics, constraints, timing models | written and checked | written by `make views` from the release run's database and parasitics and checked (75 checks pass in 620 s); the abstract equals 1.1's; `core_clk` to `blk_valid` 574.7, 407.9 and 312.6 ps at SS, TT and FF |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-tests, checks that the committed test
cases are what the model writes, runs the sign-off command's lock, design,
testbench, coverage and mutant checks for `lytham_tpk_1200`, the
four-state reset check of the RTL, then the whole layout flow at full size
to a routed GDS with its ECO stage, the floorplan check on the placed
design, the sign-off command's early checks, the route check (no router
DRC violation and no negative slack that the pending list does not name),
the equivalence check of the final netlist against the RTL, the scan
shift simulation and the four-state reset check of the final netlist.
`.ci/run` installs what it needs and calls it. A rehearsal from a clean
clone of `e48148b`, with an empty home folder and only the system paths,
passed in 34 minutes alone on the machine, and its final DEF equalled the
2.0 release layout byte for byte; CI's run on the landing of `8476750`
passed in 1,881 s (31 minutes).

The whole sign-off run and the project's own checks:

    make signoff

rebuilds the layout from the RTL where its inputs changed, writes the
abstract, runs `signoff run signoff/lytham_tpk_1200.toml` and then the
project's own checks: the layout report (Vt, utilization, clock tree,
macro arrivals), the closure report (hold cells by class, macro clock
lead, setup path classes), the floorplan check, the route check, the scan
shift of the final netlist and the four-state reset checks of the RTL and
the final netlist. It fails if any of them fails. `make views` then
writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, SDC per mode and corner) from the same database and the sign-off
run's parasitics, checks them, and compares the abstract with the
committed `views/lytham_tpk.lef`.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make abstract`, `make pictures`, `make layout-report`,
`make closure-report`, `make timing-classes` (setup slack by path class
and unit, at any stage), `make coverage`, `make scan-shift`, `make
reset-x-netlist`, `make views-damage` (the views check on damaged
copies), `make synth-units` (cell count per unit), `make bench` (all
sixteen testbench runs without the sign-off command), `make model`, `make
outline` (the outline from the 1.0 freeze figures), `make release` and
`make integration-abstract` (the committed abstract, from a rebuilt 1.1).
`NEXT_LAYOUT=1` on the layout targets builds the candidate for the layout
after 2.0 (`runs/16_next_layout.rst`), which one whole `make signoff
NEXT_LAYOUT=1` has signed off (`runs/18_next_layout_signoff.rst`) but
which is not the release; the default builds the 2.0 layout.

The project needs the installed sign-off command, `signoff`, and the
tools named in `tools/README.rst` (synthesis, placement and routing,
simulation and equivalence), with Verilator, OpenROAD, OpenSTA, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS`
counts as signed off.

The block is one level with no hardened partition inside, so the sign-off
command's timing is already the flat timing of the whole block.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, model, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, scan shift and reset testbenches, simulation models of the macros, the pending list |
| `tests/` | case generator, model self-tests and the generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | outline, floorplan, pins, power grid, scan, clock tree, port buffer, ECO and placement settings and scripts |
| `views/` | the integration abstract (release 1.1's), which every layout must equal |
| `scripts/` | technology set-up, floorplan, route and view checks, views, layout, closure and timing-class reports, pictures, bench and coverage runners |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the 2.0 sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, the Vt report and `signoff.csv` |

## Open items

- The pending list is `tb/pending` (the sign-off command accepts one list, and the locked one is there); it holds only the locked `*` row, since no check failed.
- Hold cells number 7,510 against the planned 5,000. Three attempts are recorded: two early-clock trials broke the port-skew bar at SS before they removed the cells at FF (`runs/12_input_lead.rst`), and the platform's hold buffers gave 5,225 cells with 2.2 ps of setup left at the flow's extraction (`runs/13_hold_buffers.rst`), not taken into 2.0. On the sign-off command's electrical and slack checks that layout has +8.2 ps of setup and +8.1 ps of hold but one port buffer over the slew limit, and its count leaves out 891 port buffers that its hold repair swapped for hold buffers. A third trial keeps the port buffers from that repair and sizes slow port buffers again after the ECO stage's routing: 5,467 hold cells (438 um² against 633), and on sign-off's electrical and slack checks 13 of 13 and 36 of 36, setup +12.8 ps and hold +8.5 ps (`runs/16_next_layout.rst`). `make final NEXT_LAYOUT=1` builds it. One `make signoff NEXT_LAYOUT=1` on a clean clone of `89670e3` gave SIGNOFF PASS for `lytham_tpk_1200` (30 passed, record 17 of 17) with every own check passing (`runs/18_next_layout_signoff.rst`), so the next layout is signed off. It is not the release: 2.0 stays the released layout, and the next layout has no hand-off views yet.
- Setup margin at SS is 7.2 ps (`blk_ready` into the writer's queue head) and hold margin at FF 8.0 ps (a stream input).
- Mutant survivors 17 (writer's slot bound) and 107 (the toggle reload after a ring reset) are visible at the ports; the locked bench does not reach them.
- An earlier probe reported that the locked bench's reset runs failed on a few seeds outside the listed ones (a commit pause not cleared after a rewind), but did not record the seeds or the RTL it ran on. On the 2.0 RTL at 0.833 ns (`scripts/run_bench.sh` with `+seed=N`), `resets` with seeds 3 to 300, `commits` with seeds 3 to 150, and `backpressure` and `flip` with seeds 3 to 40 all passed (498 runs); the report is not reproduced, and stays listed until the seeds are known.
- The flow's extraction reads 8.3% more net capacitance than sign-off's on the release layout (245.0 against 224.5 pF), and per net sign-off reads 0.71 to 1.18 times the flow's (`runs/17_extraction.rst`). Both read the same database alike, so the two programs' extractors differ. The ECO stage still extracts with the router, so its slacks and slews differ from sign-off's by a few per cent either way; the candidate's port-buffer bound of 85% of the slew limit covers the largest ratio seen.
- The macros' timing and power views are typical only, so paths through them, their power and the IR drop are estimates.
- `make release RELEASE=1.0|1.1` has not been run whole: its sign-off half would read the 2.0 lock. Its layout half gave both releases' final DEF files byte for byte (`runs/15_release_rebuilds.rst`); the 2.0 release run is the `make signoff` of run record 14.
