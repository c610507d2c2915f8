# After the clock tree: macros back on the register tree, the constraints
# read again so that port budgets follow the tree, then timing repair.
#
# Each macro's clock pin joins the net of its own clock's tree whose
# arrival is nearest to the mean arrival at the registers that drive the
# macro's inputs, less a lead, with a small charge for distance. A macro
# clocked ahead of its drivers has more hold on its inputs (the macros need
# about 50 ps) and its read data leave earlier; the design review's clock
# finding asks for about 50 ps.

namespace eval tpk_cts {
  variable lead 50.0
  variable ps_per_um 0.5
  variable tries 10
}

proc tpk_cts::arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "cts_post: no arrival at $pin_name"
  }
  return $value
}

# {net parity} of the tree below a net: through the tree's buffers and
# inverters, never through clock gates or into registers
proc tpk_cts::subtree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINVDC|INV)} $master kind] && [llength [$inst getITerms]] <= 4} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set next_parity [expr {[string match INV* $master] || [string match CKINV* $master] ? 1 - $parity : $parity}]
            lappend found [list [$out getNet] $next_parity]
            lappend queue [list [$out getNet] $next_parity]
          }
        }
      }
    }
  }
  return $found
}

proc tpk_cts::driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return {}
}

proc tpk_cts::hang_macros {} {
  variable lead
  variable ps_per_um
  variable tries
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::env(TPK_MACRO_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "cts_post: no master $::env(TPK_MACRO_CLOCK_BUFFER)"
  }
  estimate_parasitics -placement
  set report {}
  set index 0
  foreach entry $::tpk_macro_clocks {
    lassign $entry macro_name net_name
    set macro [$block findInst $macro_name]
    set clk [$macro findITerm clk]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "cts_post: clock net $net_name of $macro_name is gone"
    }

    # mean clock arrival at the registers that drive the macro's inputs
    set inputs {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend inputs "$macro_name/[[$iterm getMTerm] getName]"
      }
    }
    set arrivals {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend arrivals [arrival [get_full_name $start]]
      }
    }
    if {![llength $arrivals]} {
      error "cts_post: no register drives $macro_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set target [expr {$mean - $lead}]

    # a buffer of its own just outside the macro's pin edge
    set clk_box [$clk getBBox]
    set pin_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set gap [expr {round(4.0 * $dbu)}]
    if {[$macro getOrient] eq "MY"} {
      set buffer_x [expr {[$macro_box xMax] + $gap}]
    } else {
      set buffer_x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master tpk_macro_clkbuf_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block tpk_macro_clk_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $clk connect $buffer_net
    set buffer_in [$buffer findITerm A]
    set buffer_name [$buffer getName]
    incr index

    # tree nets ranked by a first guess of the macro's arrival, then the
    # best few tried in place
    set ranked {}
    foreach candidate [subtree $root] {
      lassign $candidate net parity
      if {$parity} {
        continue
      }
      set driver [driver_pin $net]
      if {![llength $driver]} {
        continue
      }
      lassign $driver inst pin
      set distance inf
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {min($distance, (abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu))}]
      }
      set guess [expr {[arrival $pin] + 25.0 + $ps_per_um * $distance}]
      lappend ranked [list [expr {abs($guess - $target)}] $net $distance]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      lassign $candidate guess net distance
      $buffer_in connect $net
      estimate_parasitics -placement
      set at [arrival "$macro_name/clk"]
      if {![llength $best] || abs($at - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $at $distance]
      }
      $buffer_in disconnect
    }
    lassign $best net at distance
    $buffer_in connect $net
    lappend report [list $macro_name [$net getName] [llength $arrivals] $mean $distance]
    puts "cts_post: $macro_name on [$net getName], [format %.1f [expr {$mean - $at}]] ps ahead"
  }

  estimate_parasitics -placement
  set file [open $::env(REPORTS_DIR)/macro_clocks.rpt w]
  puts $file "Clock arrival at each macro against the mean at the registers that drive it (ps, slow corner, placement parasitics)"
  puts $file [format "%-44s %-28s %5s %9s %9s %9s %7s" macro tree_net regs regs_ps macro_ps lead_ps dist_um]
  foreach row $report {
    lassign $row macro_name net_name count mean distance
    set macro_at [arrival "$macro_name/clk"]
    puts $file [format "%-44s %-28s %5d %9.1f %9.1f %9.1f %7.1f" \
      $macro_name $net_name $count $mean $macro_at [expr {$mean - $macro_at}] $distance]
  }
  close $file
  puts "cts_post: macro clock pins on the tree, see macro_clocks.rpt"
}

tpk_cts::hang_macros

# scan chains stitched again, leaf clock net by leaf clock net
set ::tpk_scan_by_clock 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(TPK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
