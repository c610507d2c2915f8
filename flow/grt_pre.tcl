# Before global routing: a first global route, so that each macro's clock
# tap can be chosen again on global-route parasitics (flow/macro_clock.tcl).
# The stage then routes the whole design again from the changed netlist.

source [file join [file dirname [info script]] macro_clock.tcl]

set_propagated_clock [all_clocks]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
tpk_cts::retap 8.0 $::env(REPORTS_DIR)/macro_clocks_grt.rpt
