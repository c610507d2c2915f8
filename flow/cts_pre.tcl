# Before the clock tree: the macros' clock pins leave the clock nets, so that
# the tree builder does not give them a tree of their own. flow/cts_post.tcl
# hangs them on the register tree again, ahead of the registers that drive
# them. Clock wires are estimated on M5, where the tree is routed.

set_wire_rc -clock -layer M5

set ::tpk_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: macro [$inst getName] has no connected clk pin"
  }
  lappend ::tpk_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::tpk_macro_clocks] != 20} {
  error "cts_pre: [llength $::tpk_macro_clocks] macros found, not 20"
}
puts "cts_pre: [llength $::tpk_macro_clocks] macro clock pins taken off their nets"
