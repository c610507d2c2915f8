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

The block is built from the RTL to a routed GDS by `make final` and
signed off by `make signoff`. Release 1.0, `make signoff` on a clean
checkout of commit `050819c`, ended **SIGNOFF PASS** for `lytham_tpk` in
both modes at SS, TT and FF ([release notes](doc/release_1.0.rst),
`runs/07_closure.rst`).

Release 1.1 adds one function: bit 2 of the `format` configuration byte
turns vertex merging off, so that every valid record of a leaf is its own
canonical slot. It is an ECO on the routed 1.0 database, which `make
final` still rebuilds unchanged: the RTL, model and test changes are a
patch (`eco/eco1.patch`) that `make eco-source` applies to a copy, and
`make eco` adds 76 cells to the 1.0 layout and routes 146 nets again.
Its release run, one uninterrupted `make signoff` on a clean checkout of
`a4e2b50` beside the locked files, ended **SIGNOFF PASS** for
`lytham_tpk_eco1` (same limits, frozen check and the ECO's own goals) and
for `lytham_tpk`, with the lock and record checks passed for both and
every check of the project's own passed on both layouts
([release notes](doc/release_1.1.rst), `runs/09_eco_merge_off.rst`,
[picture of the added cells](doc/images/eco1.png)). The items that are
still open are listed under [Open items](#open-items).

**RTL freeze** is declared at commit `b134541`, the last change to `rtl/`
and `design.json`. The outline was set at RTL freeze from the frozen
netlist's own routed cells (`flow/outline_figures.txt`, `flow/outline.mk`):
a 290.304 x 289.44 um box (84,026 um²) with the north-east notch above
x = 174.528 um and y = 159.84 um, an L of 69,021 um², of which
42,997 um² is free after the 20 macros and their 2 um halos.

## Targets and results

The 1.0 column is from the 1.0 release run on `050819c` and the 1.1
column from the first 1.1 release run on `43e5f97` (both with 8 threads
for the layout and sign-off with `-j 6 --record`), unless the row names
another run. The second 1.1 release run, on `a4e2b50` without
`--record`, gave the same recorded figures as those runs for both levels,
to the last recorded digit. `runs/07_closure.rst` and
`runs/09_eco_merge_off.rst` have the verdict lines, and `runs/signoff.csv` the recorded figures of both. The
same inputs give the same layout on 6 and on 8 threads, and CI rebuilds
both layouts the same way.

| Target | Specification | 1.0 | 1.1 (ECO) | Check |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 909 ps, 27 ps uncertainty, 5% OCV | worst setup slack +5.5 ps in func at SS | +5.2 ps, the same path | slack |
| Hold, both modes | no violation at any corner | worst hold slack +6.2 ps at FF | +6.2 ps, the same path | slack |
| Clock tree | clock slew at most 60 ps, port registers within 5% of the period of the mean | clock slew 28.4 ps, port skew 16.6 ps (at most 45.5); insertion 374 to 428 ps, skew 54 ps at SS | the same (tree unchanged, frozen check) | clocks; `make layout-report` |
| Macros clocked ahead of their drivers | about 50 ps at FF, where hold is judged | all 20 ahead, by 15 to 72 ps at FF (45 to 162 ps at SS) | tree unchanged | `make closure-report` |
| Hold cells | about 5,000 | 7,371 (715 at macro inputs, 3,441 behind the stream input ports) | 7,371 | `make closure-report` |
| Throughput without splits | one leaf every 4 cycles | 4.00 cycles per leaf | 4.00; 4.00 with merging off (reported, no target) | bench `+test=workload`, goals; `+test=nomerge_sustained` |
| Testbench | every run passes, under 40 s | 12 of 12 runs, 2.8 s of simulation (`make bench`) | 12 of 12 in the bench check, and the 4 runs of bit 2 as a second bench (16 of 16 with `make eco-bench`, 4.5 s) | bench |
| Coverage | 90% of lines and branches | 99.9% of lines (1,664 of 1,666), 99.9% of branches (692 of 693) | 99.9% (1,669 of 1,671), 99.9% (694 of 695) | coverage |
| Mutants | 85% (all), 70% (control) | 93% (28 of 30) and 90% (18 of 20) | 93% (28 of 30) and 90% (18 of 20) | mutants |
| Gate-level bench | synthesized and final netlists | pass, 24 of 24 | pass, 24 of 24 | gatesim |
| Equivalence | final netlist equal to the RTL | proved by the equiv check; the rtl check proved all but 9 of 103,614 compare points, which it settled by simulation | equiv proved the layout against the ECO's synthesis, which `make eco-equivalence` proves against the patched RTL; rtl check all but 10 points; layout proved against the 1.0 RTL with merging held on | equiv, rtl; `make eco-equivalence` |
| Routing | signals on M1 to M7, no violation | 0 router violations, 0 DRC beyond the kit's stock markers, LVS pass | the same | routing, drc, lvs |
| Static IR drop | 3% per rail | 1.67% on VDD (11.7 mV), 1.59% on VSS | 1.67%, 1.59% | ir |
| Power | reported | 217.7 mW at TT on the workload (below) | 217.7 mW | power |
| Electrical | a buffer at every switching port | pass, 13 of 13 items | pass, 13 of 13 | electrical |
| Outline | box at most 84,300 um² | 84,026 um² | 84,026 um² (outline frozen) | goals, frozen |
| ECO goals | at most 100 cells added, no start cell moved, at most 1,000 nets routed again | | 76 added, 0 moved, 0 removed, 0 resized, 146 nets | frozen, goals |
| Utilization of the L after macros and halos | 62% at routing | 61.4% | 61.5% | `make layout-report` |
| Size | corrected plan of about 150,000 synthesized cells | 143,578 synthesized cells (33,692 registers), 164,910 placed logic cells, 6,013 taps | 1.0's netlist and 76 cells (164,986 placed); the patched RTL synthesizes to 143,298 | size, placement |
| Vt | RVT and LVT only, zero SLVT | 0 SLVT; 129,005 RVT and 35,905 LVT logic cells (LVT 15.3% of the area) | 0 SLVT; 129,081 RVT, 35,905 LVT (15.3%) | `make layout-report`, `runs/vt_report.rst` |
| Scan | full scan, 16 chains, no mixed clocks | 33,692 scan flops in 16 chains, each shifted through in simulation | the same chains, shifted through on the ECO netlist | `make scan-shift`, `make eco-scan-shift` |
| Reset | no control output unknown after reset | RTL and final netlist pass, both resets from power-up at the interface's minimum | ECO netlist passes | `make reset-x`, `make reset-x-netlist`, `make eco-reset-x-netlist` |
| Hand-off views | abstract, netlists, parasitics, constraints, timing models | written and checked, damaged copies caught | written from the ECO layout and its sign-off parasitics and checked (75 items, blk_valid clock to output 587, 417 and 320 ps at SS, TT and FF); abstract equal to 1.0's, 1,538 pins with 4,493 shapes and 14 obstruction shapes | `make views` |

The power check of the 1.0 release run splits the 217.7 mW into 139.3 mW
in the 20 macros (from the fakeram's typical Liberty on the workload, an
estimate), 15.1 mW in the clock tree, 36.1 mW in registers, 27.2 mW in
combinational logic and 2.6 mW of leakage; the 1.1 run gave the same
split to 0.1 mW.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-tests, checks that the committed test
cases are what the model writes, runs the sign-off command's lock, design,
testbench and mutant checks, the four-state reset check of the RTL, then
the whole layout flow at full size to a routed GDS with its ECO stage, the
floorplan check on the placed design, the sign-off command's early
checks, the route check (no router DRC violation and no negative slack
that `signoff/pending` does not list), the equivalence check of the final
netlist against the RTL, the scan shift simulation and the four-state
reset check of the final netlist. For release 1.1 it then applies the
ECO patch to a copy, runs the patched model's self-tests and case check,
all sixteen runs of the patched bench, the sign-off command's lock,
design and testbench checks for `signoff/lytham_tpk_eco1.toml`, the ECO
on the routed 1.0 database through detailed routing, the route check of
the ECO and both of its equivalence proofs. `.ci/run` installs what it
needs and calls it; rehearsals of `43e5f97` and `81247ef` from clean
clones with an empty home folder and only the system paths passed in 29
and 30 minutes, while a sign-off run shared the machine.

The whole sign-off run and the project's own checks:

    make signoff

rebuilds the design from the RTL to GDS and the ECO on it, runs `signoff
run signoff/lytham_tpk_eco1.toml` and the project's own checks on the ECO
layout (layout and closure reports, route check, equivalence proofs, scan
shift and four-state reset of the ECO netlist), then `signoff run
signoff/lytham_tpk.toml` and the checks on the 1.0 layout: the layout
report (Vt, utilization, clock tree, macro arrivals), the closure report
(hold cells by class, macro clock lead, setup path classes), the
floorplan check, the scan shift of the final netlist and the four-state
reset checks of the RTL and the final netlist. It fails if any of them
fails. With the layout on 8 threads and sign-off with `-j 6`, each
sign-off run took 86 to 100 minutes in the first release runs and 166
(ECO) and 173 (1.0) minutes in the release run on `a4e2b50`, whose
whole `make signoff` took 6 hours 25 minutes. A run folder needs about
20 GB of disk, and the whole run about 40 GB. `make views` then writes
the hand-off views of both layouts from the same databases and the sign-off runs' parasitics, checks
them, and compares the ECO's abstract with 1.0's.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make pictures`, `make layout-report`, `make
closure-report`, `make coverage`, `make scan-shift`, `make
reset-x-netlist`, `make views-damage` (the views check on damaged
copies), `make synth-units` (cell count per unit), `make bench` (the
testbench without the sign-off command), `make model`, `make outline`
(the outline from the frozen netlist's figures), and for the ECO `make
eco-source`, `make eco`, `make eco-model`, `make eco-bench`, `make
eco-equivalence`, `make eco-views` and `make eco-pictures`.

The project needs the installed sign-off command, `signoff`, and the
tools named in `tools/README.rst` (synthesis, placement and routing,
simulation and equivalence), with Verilator, OpenROAD, OpenSTA, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from
`signoff run signoff/lytham_tpk.toml` (1.0) and `signoff run
signoff/lytham_tpk_eco1.toml` (1.1) counts as signed off.

The block is one level, `lytham_tpk`, with no hardened partition inside,
so there is no hierarchy to time flat: the sign-off command's timing is
already the flat timing of the whole block.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, model, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, scan shift and reset testbenches, simulation models of the macros |
| `tests/` | case generator, model self-tests and the generated cases |
| `eco/` | release 1.1's patch to the RTL, model, cases and testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | outline, floorplan, power grid, scan, clock tree, port buffer, ECO and placement settings and scripts, and release 1.1's functional ECO |
| `scripts/` | technology set-up, floorplan, route and view checks, views, layout and closure reports, pictures, bench and coverage runners |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of 1.0 and of the 1.1 ECO, the specification's locked limits and the pending list (empty) |
| `runs/` | run table, run records, the Vt report and `signoff.csv` |

## Open items

- **Hold cells** number 7,371 against the 5,000 planned. The macros'
  share fell from 5,721 to 715 once their clock lead was aimed for at the
  fast corner; most of the rest (3,441) sit behind the stream input ports,
  whose minimum input delay is 0 from the mean clock arrival, with the
  5% derates on the whole clock path and no common path to credit. Three
  attempts are recorded in `runs/07_closure.rst`; a minimum input delay
  from the cluster's clock to output would remove most of this class.
- **Setup margin** is small: +5.5 ps at sign-off, on the `blk_ready`
  paths into the writer and the lanes' subtract and multiplier paths. The
  ECO stage repairs to 5 ps on the extracted layout, and its reading of
  the port budgets came within 2 ps of sign-off's on the layout where it
  was compared.
- **Equivalence** of the final netlist is proved for all but 9 of
  103,614 compare points, which sign-off's rtl check settled on 20,000
  random cycles; its equiv check passed in full.
- **Mutants that survive**: four (16, 23, 104, 106), each argued in the
  specification's verification section to change no output for any input
  that the interface allows; they are not proved.
- **Estimates**: the fakeram macros have typical-only timing and power
  views, so paths through them, their 139.3 mW of the power and the IR
  drop are estimates; the drop is fed over the M9 straps, not real bump
  positions.
- **Not done**: metal fill (filler and decap cells fill the rows), and no
  power recovery on the LVT cells that repair chose.
- **Sign-off's RTL read**: once, in a CI rehearsal after the release, the
  Yosys read behind the mutant check dropped every write port of one
  register array, and the check's run with no mutant failed
  (`runs/08_ci_rehearsal.rst`). The Makefile now holds that Yosys to one
  thread. The cause, a race in its threaded clean-up pass, is inferred
  and was not reproduced; the release run was made before the change.
- The 1.0 release run was made in a clone that had no locked limits
  beside it, so its lock check read N/A. The 1.1 release run was made
  beside them, and its lock check passed for `lytham_tpk_eco1`.
- **Release 1.1 bench**: the sign-off command takes at most twelve runs
  in a bench, so the four runs of format bit 2 stand in the ECO's
  sign-off configuration as a second bench. Its coverage and mutant
  checks run them, its bench check does not; `make eco-bench` runs all
  sixteen, and CI runs it.
- **Release 1.1 equivalence**: no direct proof of the ECO layout against
  the patched RTL was found (undecided after 600 s, twice). The layout is
  proved against the ECO's synthesis by the sign-off command, and that
  synthesis against the patched RTL by `make eco-equivalence`. The proof
  against the 1.0 RTL with merging on holds format bit 2 by tying the
  patch's input in a copy of the netlist, because the equivalence checker
  holds only ports. The rtl check settled 10 of 103,614 points by
  simulation.
- **Release 1.1 cases**: five 1.0 case folders had format bit 2 set in
  their configuration tags, so in the patched cases their tags have bit 2
  at 0 and their format bytes differ from 1.0's.
- **Release 1.1 views**: `make views` is not part of `make signoff`. The
  views of both layouts were written and checked in the clone of the
  first 1.1 release run (`43e5f97`), not again in the clone of
  `a4e2b50`; the ECO layout's sign-off figures are the same in both runs.
- The first 1.1 release run (`43e5f97`) stopped in its 1.0 half on a full
  disk; its 1.0 sign-off was run again in the same clone and passed. The
  second release run on `a4e2b50` ran both levels in one `make signoff`.
