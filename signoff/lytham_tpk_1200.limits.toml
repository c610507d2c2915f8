# Lytham-TPK 1.2 GHz speed grade: the specification's targets for the level lytham_tpk_1200,
# the same as lytham_tpk's but for the core clock in function
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the planned 82,000 placed instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[timing]

# core clock: 1.2 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# configuration ring clock: 100 MHz, asynchronous to core_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# vertex and triangle streams
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# block output
[[timing.port]]
name = "blk_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# configuration ring
[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
load_ff = 4.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# sustained throughput without splits: one leaf every four cycles
[[goal]]
figure = "bench_cycles_per_leaf"
max = 4.0

# the outline of release 1.0 (a drop-in for the chip's floorplan): the L's
# bounding box at which 1.0's routed logic and tap cells filled 62% of the L
# after macros and halos
[[goal]]
figure = "die_area_um2"
max = 84300
