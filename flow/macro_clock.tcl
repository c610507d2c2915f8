# Macro clock pins on the register tree: procedures for the tree stage
# (first choice of tap, placement parasitics) and for global routing (the
# choice again on global-route parasitics).

# The macros need their 50 ps of hold at every corner, and hold is judged
# at the fast corner, where the tree's delays shrink by about half and the
# macro's own wire does not. The lead is therefore aimed for at the fast
# corner, which puts the macros about 100 ps ahead at the slow one; the
# paths into the macros have more than 250 ps of setup to spare there.
namespace eval tpk_cts {
  variable lead 50.0
  variable lead_corner fast
  variable ps_per_um 0.3
  variable tries 10
}

# late rising arrival at a pin at the corner of the lead
proc tpk_cts::lead_arrival {pin_name} {
  variable lead_corner
  set pin [get_pins $pin_name]
  if {[catch {with_output_to_variable text [list report_arrival -scene $lead_corner -digits 6 $pin]}]} {
    with_output_to_variable text [list report_arrival -corner $lead_corner -digits 6 $pin]
  }
  if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "macro_clock: no rising arrival at $pin_name at the $lead_corner corner in: $text"
  }
  return $late
}

# {net parity} of the tree below a net: through the tree's buffers and
# inverters, never through clock gates, into registers or through the
# macros' and the skew step's own buffers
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
      if {[string match tpk_* [$inst getName]]} {
        continue
      }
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
        lappend arrivals [lead_arrival [get_full_name $start]]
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
      set guess [expr {[lead_arrival $pin] + 15.0 + $ps_per_um * $distance}]
      lappend ranked [list [expr {abs($guess - $target)}] $net $distance]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      lassign $candidate guess net distance
      $buffer_in connect $net
      estimate_parasitics -placement
      set at [lead_arrival "$macro_name/clk"]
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
  puts $file "Clock arrival at each macro against the mean at the registers that drive it (ps, $::tpk_cts::lead_corner corner, placement parasitics)"
  puts $file [format "%-44s %-28s %5s %9s %9s %9s %7s" macro tree_net regs regs_ps macro_ps lead_ps dist_um]
  foreach row $report {
    lassign $row macro_name net_name count mean distance
    set macro_at [lead_arrival "$macro_name/clk"]
    puts $file [format "%-44s %-28s %5d %9.1f %9.1f %9.1f %7.1f" \
      $macro_name $net_name $count $mean $macro_at [expr {$mean - $macro_at}] $distance]
  }
  close $file
  puts "cts_post: macro clock pins on the tree, see macro_clocks.rpt"
}


# mean clock arrival at the registers that drive a macro's inputs
proc tpk_cts::driver_mean {macro} {
  set macro_name [$macro getName]
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs "$macro_name/[[$iterm getMTerm] getName]"
    }
  }
  set arrivals {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [lead_arrival [get_full_name $start]]
    }
  }
  if {![llength $arrivals]} {
    error "macro_clock: no register drives $macro_name"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# The tree stage picks each macro's tap on placement parasitics, which put
# some macros 20 to 40 ps off their lead once routed. With global routes in
# memory, every macro off its target by more than the tolerance is tried
# again on the nearest-guess taps, each routed incrementally, and keeps the
# best. The macro's buffer moves to the tap's nearest sink, so that the
# tap's net gains one pin and a short stub, and the buffer drives the long
# wire to the macro; a long stub on a trunk net delayed every register
# below it. Needs global routes and the constraints loaded.
proc tpk_cts::retap {tolerance report_file} {
  variable lead
  variable ps_per_um
  variable tries
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm core_clk] getNet]
  set tree [subtree $root]
  estimate_parasitics -global_routing
  set rows {}
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_name [$macro getName]
    set clk [$macro findITerm clk]
    set buffer_inst [lindex [driver_pin [$clk getNet]] 0]
    set buffer_in [$buffer_inst findITerm A]
    set home [$buffer_inst getLocation]
    set clk_box [$clk getBBox]
    set pin_x [$clk_box xMin]
    set pin_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
    set mean [driver_mean $macro]
    set target [expr {$mean - $lead}]
    set before [lead_arrival "$macro_name/clk"]
    set now_net [$buffer_in getNet]
    set first [$now_net getName]
    if {abs($before - $target) <= $tolerance} {
      lappend rows [list $macro_name $first $first $mean $before $before]
      continue
    }

    # delay through the macro's buffer and its wire, taken as it is now
    set offset [expr {$before - [lead_arrival [lindex [driver_pin $now_net] 1]]}]
    lassign $home home_x home_y
    set offset [expr {$offset - $ps_per_um * (abs($home_x - $pin_x) + abs($home_y - $pin_y)) / double($dbu)}]
    set ranked {}
    foreach candidate $tree {
      lassign $candidate net parity
      if {$parity || $net eq $now_net} {
        continue
      }
      set driver [driver_pin $net]
      if {![llength $driver]} {
        continue
      }
      set distance inf
      set spot {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set gap [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$gap < $distance} {
          set distance $gap
          set spot [list $x $y]
        }
      }
      if {![llength $spot]} {
        continue
      }
      set guess [expr {[lead_arrival [lindex $driver 1]] + $offset + $ps_per_um * $distance}]
      lappend ranked [list [expr {abs($guess - $target)}] $net $spot]
    }
    set best [list $now_net $before $home]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      lassign $candidate guess net spot
      global_route -start_incremental
      $buffer_in disconnect
      $buffer_in connect $net
      $buffer_inst setLocation {*}$spot
      global_route -end_incremental
      estimate_parasitics -global_routing
      set at [lead_arrival "$macro_name/clk"]
      if {abs($at - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $at $spot]
      }
    }
    lassign $best net at spot
    global_route -start_incremental
    $buffer_in disconnect
    $buffer_in connect $net
    $buffer_inst setLocation {*}$spot
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$net ne $now_net} {
      incr moved
    }
    set after [lead_arrival "$macro_name/clk"]
    puts "macro_clock: $macro_name from $first to [$net getName], lead [format %.1f [expr {$mean - $before}]] -> [format %.1f [expr {$mean - $after}]] ps"
    lappend rows [list $macro_name $first [$net getName] $mean $before $after]
  }
  detailed_placement
  puts "macro_clock: $moved macros moved to other taps"

  set file [open $report_file w]
  puts $file "Macro clock lead on global-route parasitics, $::tpk_cts::lead_corner corner (ps)"
  puts $file [format "%-44s %-28s %-28s %9s %9s %9s" macro tap_before tap_after regs_ps lead_before lead_after]
  foreach row $rows {
    lassign $row macro_name first last mean before after
    puts $file [format "%-44s %-28s %-28s %9.1f %9.1f %9.1f" $macro_name $first $last $mean \
      [expr {$mean - $before}] [expr {$mean - $after}]]
  }
  close $file
}
