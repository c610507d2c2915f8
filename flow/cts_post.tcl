# After the clock tree: macros back on the register tree, the constraints
# read again so that port budgets follow the tree, then timing repair.
#
# Each macro's clock pin joins the net of its own clock's tree whose
# arrival is nearest to the mean arrival at the registers that drive the
# macro's inputs, less a lead, with a small charge for distance. A macro
# clocked ahead of its drivers has more hold on its inputs (the macros need
# about 50 ps) and its read data leave earlier; the design review's clock
# finding asks for about 50 ps.

source [file join [file dirname [info script]] macro_clock.tcl]

tpk_cts::hang_macros

# scan chains stitched again, leaf clock net by leaf clock net
set ::tpk_scan_by_clock 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(TPK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# From release 2.1 (NEXT_LAYOUT=1, runs/16_next_layout.rst) the flow
# lets the tree stage's repair use the platform's four RVT hold buffers,
# which its don't-use pattern bars: at FF they give 11.6 to 33.8 ps a cell
# in the area of a BUFx2 to BUFx4. The port buffers are kept from that
# repair first, or it swaps them for hold buffers. Later stages keep the
# platform's list.
source $::env(TPK_LAYOUT_OPTIONS)
if {$::tpk_next_layout} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  source [file join [file dirname [info script]] port_buffers.tcl]
  tpk_ports::guard
}

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
tpk_ports::guard
detailed_placement
check_placement -verbose
