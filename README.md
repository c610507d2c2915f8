# Lytham-TPK

Lytham-TPK is the compressed-leaf triangle packer of a GPU's BVH build
engine. It takes BVH leaves of up to 16 vertices and 12 triangles on two
input streams, quantizes the vertices to 16 bits per axis inside the leaf's
box, merges equal positions through a hashed dedup, orders the triangles
into edge-sharing strips, and packs each leaf into one or more 128-byte
blocks on a 512-bit output stream, splitting a leaf that does not fit. It
is one flat block in ASAP7 on RVT and LVT cells, clocked at 1.1 GHz, with
20 SRAM macros in an L-shaped outline.

![Placed layout](doc/images/placed.png)

The design is not signed off. The trial netlist is built at full size and
placed on the designed floorplan; routing, the clock tree and the whole
sign-off run come next. What is open is listed below and in
`tb/pending`.

## Targets and results

Figures are from the CI flow run on commit `a426e18` unless a row says
otherwise; the run records in `runs/` give the reports they come from.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 909 ps | placed worst setup slack +22.0 ps, TNS 0, hold +40.5 ps (ideal clocks, before the clock tree) | `runs/04_placement_repair.rst` |
| Placed timing before routing | within 5% of the period (-45 ps) | met at placement (+22.0 ps) | `runs/04_placement_repair.rst` |
| Throughput without splits | one leaf every 4 cycles | 4.02 cycles per leaf (open) | testbench `+test=workload` |
| Testbench | every run passes | 11 of 12 runs pass | `make bench-signoff` |
| Equivalence of the placed netlist with the RTL | proved | proved (scan held off) | `make eqcheck` |
| Early sign-off on the placed design | lock, sdc, constrained, exceptions, taps | all pass in both modes | `make early` |
| Size | about 82,000 placed instances (plan) | 150,640 synthesized cells, 35,924 registers; planned size corrected | `runs/01_first_synthesis.rst` |
| Utilization of the L after macros and halos | 62% | 59.8% at placement (61.1% of the rows) | `make check-floorplan` |
| Outline | L, notch 40% x 45% at north-east | 293.76 x 293.76 um box, L of 70,762 um² | `flow/outline.mk` |
| Vt | RVT and LVT only, zero SLVT | 0 SLVT, 27,731 LVT and 143,937 RVT instances placed | `scripts/tech_setup.py` |
| Scan | full scan, 16 chains | 35,924 scan flops in 16 chains, ring_clk on its own | `make check-floorplan` |
| Routing, IR drop, DRC, LVS, hold | sign-off | not run yet | |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-tests and checks that the committed
test cases are what the model writes, the sign-off command's lock, design
and testbench checks, the four-state reset check, synthesis and placement
at full size, the floorplan check, the sign-off command's early checks on
the placed design and the equivalence check of the placed netlist against
the RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make place`, `make pictures`,
`make synth-units` (cell count per unit), `make bench` (the testbench
without the sign-off command), `make model`.

The project needs the installed sign-off command, `signoff`, and the
tools named in `tools/README.rst` (synthesis, placement and routing,
simulation and equivalence), with Verilator, OpenROAD and the ASAP7
platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff run
signoff/lytham_tpk.toml` counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, model |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and simulation models of the macros |
| `tests/` | case generator, model self-tests and the generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan and placement settings and scripts |
| `scripts/` | technology set-up, floorplan check, pictures, bench runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and records |

## Open items

- Throughput: the workload run measures 4.02 cycles per leaf against 4.0
  (`tb/pending`).
- The mutant check cannot start while a testbench run fails: with no
  mutant on, every run must pass, and the workload run misses its
  throughput. CI therefore does not run it yet. (The RTL as the sign-off
  reader flattens it now passes every other run.)
- Coverage, gate-level simulation and every layout check after placement
  have not been run.
- Clock tree, routing, GDS and the whole sign-off run have not been run.
- The cell count is about 1.8 times the planned size, and above the size
  at which a whole sign-off run is known to fit this machine's memory.
