include = "signoff/lytham_tpk_1200.limits.toml"
design = "design.json"
# Time-outs are five times the sign-off command's own. The clocks audit of
# run record 11 (a single-threaded timing session) had not finished after
# 180 minutes at patience 3, two thirds through its second pass over the
# ports, on a machine that also ran layout jobs; release 1.1's took 135.
patience = 5

# the flow's output folder; -D out=FOLDER judges another build
[vars]
out = "build/lytham_tpk"

[files]
synth = "$out/synth/lytham_tpk.v"
def = "$out/final/lytham_tpk.def"
gds = "$out/final/lytham_tpk.gds"

# The abstract that chip integration holds (release 1.1's): the layout's own
# must equal it, so that the block stays a drop-in.
[[rebuilt]]
committed = "views/lytham_tpk.lef"
built = "$out/abstract/lytham_tpk.lef"

# The sign-off bench takes twelve runs, so the four runs of format bit 2
# (vertex merging off) stand as a second bench of the same top, with a run
# of the held bench over the own case of exponent gaps (tests/own_cases).
[[extra_bench]]
top = "tpk_tb"
files = ["tb/tpk_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=nomerge",
  "+test=nomerge_sustained",
  "+test=flip",
  "+test=flip +seed=2",
  "+test=edges +case_dir=tests/own_cases +case=alignment",
]

# The subtractor's shift cap, cut to bits 6:5 of the exponent gap for
# either order of the operands: the held bench's twelve runs pass, and the
# run over the own case of exponent gaps fails.
[[fault]]
patch = "tests/faults/fp_sub_behind_cap.patch"
command = "make own-cases"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/fp_sub_ahead_cap.patch"
command = "make own-cases"
says = "BENCH FAIL"

[[mode]]
name = "func"
sdc = ["constraints/lytham_tpk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lytham_tpk.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# clocks and asynchronous resets: driver only
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# scan ports: 40% of their clock's period in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 4.0

# the data ports keep their function budgets in shift mode
[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "blk_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle_q"]
to = ["u_cfg.u_toggle_sync.stage1_q"]
reason = "commit toggle from ring_clk, two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_q"]
to = ["u_cfg.u_ring_rst_sync.stage1_q"]
reason = "the ring's synchronized reset, seen by the core through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q"]
to = ["u_cfg.copy_q"]
gated_by = ["u_cfg.u_toggle_sync.stage2_q"]
reason = "the shadow is held for two ring cycles after each commit and copied only when the synchronized toggle moves"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer in its own domain"
