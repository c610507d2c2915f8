# Lytham-TPK constraints, in ps and fF
#
# One file serves every mode. The mode is SIGNOFF_MODE (func or shift) where
# sign-off sets it, and TPK_SDC_MODE in the layout flow, which uses "layout":
# the function clocks with scan_en left free, so that shift paths get hold
# repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TPK_SDC_MODE)]} {
  set sdc_mode $::env(TPK_SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift layout}} {
  error "lytham_tpk.sdc: unknown mode $sdc_mode"
}

# core clock
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# configuration ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
if {$sdc_mode eq "func"} {
  # Function mode holds the scan muxes and the clock gates' test enables off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds every scan mux on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# vertex and triangle streams
set stream_inputs [get_ports {vtx_valid vtx_data[*] vtx_box[*] tri_valid tri_data[*]}]
set_input_delay {*}$core_edge -max 410 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 455 [get_ports {vtx_ready tri_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {vtx_ready tri_ready}]

# block output
set block_outputs [get_ports {blk_valid blk_last blk_data[*]}]
set_output_delay {*}$core_edge -max 455 $block_outputs
set_output_delay {*}$core_edge -min 0 $block_outputs
set_input_delay {*}$core_edge -max 410 [get_ports blk_ready]
set_input_delay {*}$core_edge -min 0 [get_ports blk_ready]

# configuration ring
set ring_inputs [get_ports {ring_in[*] ring_in_shift ring_in_commit}]
set ring_outputs [get_ports {ring_out[*] ring_out_shift ring_out_commit}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan ports: chain 15 holds the ring_clk flops, chains 0 to 14 the
# core_clk flops; each port has 40% of its clock's period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

if {$sdc_mode eq "layout"} {
  # The layout flow leaves scan_en free so that shift paths get hold repair.
  # Its setup belongs to mode shift, where both clocks run at 10 ns.
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_input_delay {*}$ring_edge -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
}

# crossings and reset pins, each bounded by one function period of the core
set crossing_bound 833

# The ring's commit toggle enters the core through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_cfg.u_toggle_sync.stage1_q*/D}]
# Hold is meaningless across the asynchronous toggle crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfg.u_toggle_sync.stage1_q*/D}]

# The ring's synchronized reset enters the core through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_cfg.u_ring_rst_sync.stage1_q*/D}]
# Hold is meaningless across the asynchronous reset crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfg.u_ring_rst_sync.stage1_q*/D}]

# The shadow bytes are copied only after the synchronized toggle has settled
# for several core cycles, so they need arrive within one period only.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_cfg.copy_q*/D}]
# Hold is meaningless for the qualified shadow copy.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfg.copy_q*/D}]

# The core reset pin is asynchronous and goes only to its reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is meaningless on the asynchronous core reset pin.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset pin is asynchronous and goes only to its reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is meaningless on the asynchronous ring reset pin.
set_false_path -hold -from [get_ports ring_rst_n]
