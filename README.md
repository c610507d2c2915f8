# Lytham-TPK

Lytham-TPK is the compressed-leaf triangle packer of a GPU's BVH build
engine. It takes BVH leaves of up to 16 vertices and 12 triangles on two
input streams, quantizes the vertices to 16 bits per axis inside the leaf's
box, merges equal positions through a hashed dedup, orders the triangles
into edge-sharing strips, and packs each leaf into one or more 128-byte
blocks on a 512-bit output stream, splitting a leaf that does not fit. It
is one flat block in ASAP7 on RVT and LVT cells, with 20 SRAM macros in an
L-shaped outline. Main holds release 2.1, the 1.2 GHz speed grade of the
1.1 block, a drop-in for the same outline, pins and abstract.

![Routed layout](doc/images/routed.png)

## Releases

| Release | Clock | Commit | Sign-off configuration | Verdict | Run |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 1.1 GHz | `050819c` | `signoff/lytham_tpk.toml` at that commit | SIGNOFF PASS | `runs/07_closure.rst` |
| 1.1 | 1.1 GHz | `a4e2b50` | `signoff/lytham_tpk_eco1.toml` at that commit | SIGNOFF PASS | `runs/09_eco_merge_off.rst` |
| 2.0 | 1.2 GHz | `c83863e` | `signoff/lytham_tpk_1200.toml` at that commit | SIGNOFF PASS (29 passed) | `runs/14_release_2_0.rst` |
| 2.1 | 1.2 GHz | `bb8b113` (main carries tests and documents since, and in the sign-off configuration one more run of the second bench and two planted faults; no design or flow change) | `signoff/lytham_tpk_1200.toml` | SIGNOFF PASS (30 passed) | `runs/20_release_2_1.rst` |

`make release RELEASE=1.0` (or 1.1, 2.0, 2.1) rebuilds a release from its own
commit in a worktree under `build/release-RELEASE/` and runs its `make
signoff` there. It is not run in CI. Note that the sign-off command's lock
check reads the locked files beside the project, which now hold 2.0's
limits and the 1.1 testbench, so a 1.x rebuild reads the lock as it stood
at its release only where the locked files are laid out as they were then;
elsewhere its lock check does not match. The layout half was run for 1.0
and 1.1 in such worktrees (`runs/15_release_rebuilds.rst`): both final
DEF files came out byte for byte equal to their release runs'. A 2.0
rebuild checks out `8476750`, which has `c83863e`'s design, flow and
sign-off files and the figures its release run recorded. A 2.1 rebuild
checks out `bb8b113`.

Release 2.0 keeps 1.1's function (format bit 2, which turns merging off,
is now part of the RTL, the model and the cases) and changes what a run of
1.1 at 833 ps showed to fail (`runs/10_baseline_833.rst`): `blk_ready`
reaches only a two-entry output queue in the writer, and the core's wait
after a reset counts from the end of its own reset. The specification's
section "Changes for 1.2 GHz" gives each class and its fix.

Release 2.1 changes one line of RTL: the ring stage ignores a commit from
the `ring_clk` edge at which its reset register rises, where 2.0 passed it
on and left its outcome to two synchronizers in the core
(`runs/20_release_2_1.rst`). Its layout is built with the hold repair and
port-buffer sizing that run records 16 and 18 tried on 2.0's RTL, because
2.0's flow left one scan output buffer over sign-off's slew limit on the
new layout. `doc/release_2.1.rst` gives the changes.

## Targets and results

The 2.0 column is from the 2.0 release run, `make signoff` with `-j 6
--record` on a clean clone of `c83863e` (`runs/14_release_2_0.rst`). The
2.1 column is from the 2.1 release run, `make signoff SIGNOFF_JOBS=8` on a
clean clone of `bb8b113` (`runs/20_release_2_1.rst`), and from that run's
database and parasitics where the row names a report. `runs/signoff.csv`
holds 2.0's recorded figures, which the 2.1 run's record check compared
with. Release 1.1's figures are in its release notes.

| Target | Specification | 2.0 (`c83863e`) | 2.1 (`bb8b113`) |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 909 ps in 1.x, 833 ps in 2.0, 27 ps uncertainty, 5% OCV | worst setup slack +7.2 ps (`blk_ready` into the writer's queue head) | worst setup slack +23.1 ps (a lane's subtractor, `g_lane[1]`) |
| Hold, both modes | no violation at any corner | +8.0 ps at FF (`vtx_data[472]` into the leaf input), +17.3 ps at SS | +9.5 ps at FF (a dedup bank queue into its read register), +28.5 ps at SS |
| Electrical | slew, capacitance, a buffer at every switching port | 13 of 13 (the scan outputs of chains 1 and 2 sized up by the ECO stage) | 13 of 13 (the scan outputs of chains 0 to 5 sized up by the ECO stage) |
| Clock tree | clock slew at most 60 ps, port registers within 5% of the period of the mean | 16 of 16: clock slew 34.3 ps, port skew 17.6 ps at SS against 41.7 ps; insertion 390 to 441 ps, skew 52 ps at SS (`make layout-report`) | 16 of 16: clock slew 28.0 ps, port skew 19.9 ps at SS against 41.7 ps; insertion 373 to 427 ps, skew 54 ps at SS (`make layout-report`) |
| Constraints | every port and endpoint constrained, exceptions with their reasons | pass: sdc 21 of 21, constrained 19 of 19 (141,600 timed endpoints), exceptions 3 of 3 (12 exceptions, each with its reason, 208 endpoints) | pass: sdc 21 of 21, constrained 19 of 19 (141,600 timed endpoints), exceptions 3 of 3 (12 exceptions, each with its reason, 208 endpoints) |
| Hold cells | about 5,000 | 7,510 (3,429 behind the leaf input, 680 behind the scan inputs), `make closure-report`; over the plan. Three attempts are recorded: two early-clock trials (`runs/12_input_lead.rst`) and the platform's hold buffers (`runs/13_hold_buffers.rst`, 5,225 cells at +2.2 ps of setup, not in 2.0) | 4,608 (362.2 um²; 2,101 behind the leaf input, 634 behind the scan inputs; 2,415 of them the platform's hold buffers), `make closure-report`; within the plan |
| Throughput without splits | one leaf every 4 cycles | 4.00 | 4.00; the interface states the condition in dedup bank probes (`runs/19_throughput_probe.rst`) |
| Testbench | every run passes, under 40 s | 16 of 16 against the locked 1.1 bench at 0.833 ns | 16 of 16 against the locked 1.1 bench at 0.833 ns, and the ring-reset testbench, 4 of 4 runs (`make ring-reset`); on main a seventeenth run of the locked bench over an own case of exponent gaps, which fails with either planted fault of the subtractor's shift cap (`runs/21_alignment_case.rst`) |
| Coverage | 90% of lines and branches | 99.9%, 99.9% | 99.9%, 99.9% |
| Mutants | 85% (all), 70% (control) | 90% (27 of 30), 85% (17 of 20); survivors 17 and 107 visible at the ports (open items) | 90% (27 of 30), 85% (17 of 20); survivors 17 and 107 visible at the ports (open items) |
| Gate-level bench | synthesized and final netlists | 24 of 24 | 24 of 24 |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist; against the RTL all but 6 of 34,238 register next states, which 64 random runs of 20,000 cycles settled | final and synthesized netlists proved equal to the RTL with `scan_en` at 0 (`make equivalence` in the CI rehearsal of `26cc957`, whose layout is the release's byte for byte); sign-off's own check against the RTL all but 6 of 105,250 compare points, which 20,000 random cycles settled |
| Routing | signals on M1 to M7, no violation | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Static IR drop | 3% per rail | 1.75% VDD, 1.66% VSS | 1.75% VDD, 1.66% VSS |
| Power | reported | 229.0 mW at TT on the workload at 833 ps: 144.8 mW in the macros (an estimate: 68.8 mW from their typical Liberty and the limits' stated 76.0 mW, which the power check adds), 15.9 mW clock tree, 39.2 mW registers, 29.1 mW other logic, 2.6 mW of it leakage; 268.1 nJ for the workload against 274.0 nJ in 1.1 | 227.8 mW at TT on the workload at 833 ps: 144.8 mW in the macros (the same estimate as in 2.0), 16.2 mW clock tree, 39.0 mW registers, 27.8 mW other logic, 2.6 mW of it leakage; 266.7 nJ for the workload |
| Outline | box at most 84,300 um², 1.1's outline, pins and abstract | 84,026 um², the same outline; abstract equal to 1.1's byte for byte (sign-off's rebuilt check) | 84,026 um², the same outline; abstract equal to 1.1's byte for byte (sign-off's rebuilt check) |
| Utilization of the L after macros and halos | 62% at routing | 62.0% (`make layout-report`) | 61.4% (`make layout-report`) |
| Size | about 150,000 synthesized cells | 145,357 synthesized (34,237 registers), 166,864 placed instances without fill, decap and taps | 144,652 synthesized (34,237 registers), 164,568 placed instances without fill, decap and taps |
| Vt | RVT and LVT only, zero SLVT | 0 SLVT, LVT 15.2% | 0 SLVT, LVT 17.1% |
| Scan | full scan, 16 chains, no mixed clocks | 34,237 flops in 16 chains, each shifted through on the final netlist (`make scan-shift`) | 34,237 flops in 16 chains, each shifted through on the final netlist (`make scan-shift`) |
| Reset | no control output unknown after reset | RTL and final netlist pass | RTL and final netlist pass |
| Hand-off views | abstract, netlists, parasitics, constraints, timing models | written by `make views` from the release run's database and parasitics and checked (75 checks pass in 620 s); the abstract equals 1.1's; `core_clk` to `blk_valid` 574.7, 407.9 and 312.6 ps at SS, TT and FF | written by `make views` from the release run's database and parasitics and checked (75 checks pass in 163 s); the abstract equals 1.1's; `core_clk` to `blk_valid` 574.6, 409.1 and 314.3 ps at SS, TT and FF |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-tests, checks that the committed test
cases are what the model writes, runs the sign-off command's lock, design,
testbench, coverage, mutant and planted-fault checks for `lytham_tpk_1200`, the
four-state reset check of the RTL, the ring-reset testbench, then the
whole layout flow at full size
to a routed GDS with its ECO stage, the floorplan check on the placed
design, the sign-off command's early checks, the route check (no router
DRC violation and no negative slack that the pending list does not name),
the equivalence check of the final netlist against the RTL, the scan
shift simulation and the four-state reset check of the final netlist.
`.ci/run` installs what it needs and calls it. A rehearsal from a clean
clone of `c9ea665`, with an empty home folder and only the system paths,
passed in 2,633 s (44 minutes) alone on a machine of 15 cores at 2.0 GHz,
where the sign-off command's function and fault checks took 14 minutes
and the layout flow 27; its final DEF equalled the 2.1 release layout
byte for byte. Rehearsals of `87be280` and `26cc957` on the machine of the
release run passed in 1,486 s and 1,511 s with the same DEF.

The whole sign-off run and the project's own checks:

    make signoff

rebuilds the layout from the RTL where its inputs changed, writes the
abstract, runs `signoff run signoff/lytham_tpk_1200.toml` and then the
project's own checks: the layout report (Vt, utilization, clock tree,
macro arrivals), the closure report (hold cells by class, macro clock
lead, setup path classes), the floorplan check, the route check, the scan
shift of the final netlist, the four-state reset checks of the RTL and
the final netlist, and the ring-reset testbench. It fails if any of them
fails. `make views` then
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
seventeen testbench runs without the sign-off command, and the ring-reset
testbench), `make own-cases` (the runs over the own cases of
`tests/own_cases/` alone), `make ring-reset`, `make throughput-probe` (cycles per leaf
against the dedup's bank loads, `runs/19_throughput_probe.rst`), `make
model`, `make
outline` (the outline from the 1.0 freeze figures), `make release` and
`make integration-abstract` (the committed abstract, from a rebuilt 1.1).
The layout targets build with `NEXT_LAYOUT=1` by default, the flow that
run records 16 and 18 tried on 2.0's RTL and that 2.1 was released with.
`NEXT_LAYOUT=0` builds with release 2.0's flow, which on the 2.1 RTL
leaves a scan output buffer over sign-off's slew limit
(`runs/20_release_2_1.rst`).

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
| `tb/` | self-checking testbench, ring-reset, throughput, scan shift and reset testbenches, simulation models of the macros, the pending list |
| `tests/` | case generator, throughput probe generator, model self-tests, the generated cases (held in `cases/`, own in `own_cases/`) and the planted faults (`faults/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | outline, floorplan, pins, power grid, scan, clock tree, port buffer, ECO and placement settings and scripts |
| `views/` | the integration abstract (release 1.1's), which every layout must equal |
| `scripts/` | technology set-up, floorplan, route and view checks, views, layout, closure and timing-class reports, pictures, bench and coverage runners |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the 1.2 GHz sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, the Vt report and `signoff.csv` |

## Open items

- The pending list is `tb/pending` (the sign-off command accepts one list, and the locked one is there); it holds only the locked `*` row, since no check failed.
- Release 2.1's tree stage uses the platform's four RVT hold buffers (`HB1xp67` to `HB4xp67`, 2,415 cells), which the platform's don't-use list bars. Sign-off passes with them, and the integration notes say so, but a cluster flow that holds the block's netlist to that list must accept them.
- Setup margin at SS is 23.1 ps and hold margin at FF 9.5 ps (`runs/20_release_2_1.rst`).
- Mutant survivors 17 (writer's slot bound) and 107 (the toggle reload after a ring reset) are visible at the ports, and the locked bench does not reach them, so the sign-off command's mutant check keeps counting them. The ring-reset testbench, which that check does not run, fails on mutant 107 in all four of its runs. No test reaches 17.
- An earlier probe reported that the locked bench's reset runs failed on a few seeds outside the listed ones (a commit pause not cleared after a rewind), but did not record the seeds or the RTL it ran on. On the 2.0 RTL at 0.833 ns (`scripts/run_bench.sh` with `+seed=N`), `resets` with seeds 3 to 300, `commits` with seeds 3 to 150, and `backpressure` and `flip` with seeds 3 to 40 all passed (498 runs); on the 2.1 RTL the same ranges (522 runs, six groups side by side) all passed too. The report is not reproduced, and stays listed until the seeds are known.
- The flow's extraction reads 8.3% more net capacitance than sign-off's on the 2.0 layout (245.0 against 224.5 pF), and per net sign-off reads 0.71 to 1.18 times the flow's (`runs/17_extraction.rst`). The ECO stage still extracts with the router, and sizes port buffers from 85% of the slew limit to cover the difference. With 2.0's flow, which sized them at the limit, the 2.1 RTL's layout failed sign-off's slew check on one scan output buffer (0.327 against 0.32 ns).
- The throughput condition (at most four probes of a leaf in any dedup bank) was measured on the reset configuration and full leaves only (`runs/19_throughput_probe.rst`).
- The macros' timing and power views are typical only, so paths through them, their power and the IR drop are estimates.
- `make release RELEASE=1.0|1.1` has not been run whole: its sign-off half would read the present lock. Its layout half gave both releases' final DEF files byte for byte (`runs/15_release_rebuilds.rst`); the 2.0 and 2.1 release runs are the `make signoff` runs of run records 14 and 20.
