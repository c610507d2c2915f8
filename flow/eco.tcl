# ECO on the routed database, ahead of the final report. The layout is
# extracted as sign-off extracts it, each corner reads its own copy of the
# parasitics, and what is left of hold and setup (and any port without its
# buffer) is repaired. Only new, resized and moved cells are placed again,
# only their nets are routed again, and every change goes to eco.rpt.

namespace eval tpk_eco {
  variable here [file dirname [info script]]
  variable hold_margin [expr {[info exists ::env(TPK_ECO_HOLD_MARGIN)] ? $::env(TPK_ECO_HOLD_MARGIN) : 4.0}]
  variable setup_margin [expr {[info exists ::env(TPK_ECO_SETUP_MARGIN)] ? $::env(TPK_ECO_SETUP_MARGIN) : 5.0}]
  variable slew_share [expr {[info exists ::env(TPK_ECO_SLEW_SHARE)] ? $::env(TPK_ECO_SLEW_SHARE) : 0.85}]
  source $::env(TPK_LAYOUT_OPTIONS)
  variable next_layout $::tpk_next_layout
  variable cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
}

proc tpk_eco::say {file text} {
  puts "eco: $text"
  puts $file $text
}

# extraction with the cut resistances of the platform's RC settings, the
# corners each reading the same parasitics
proc tpk_eco::extract {name} {
  variable cuts
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # port budgets count from the mean clock arrival, as sign-off takes it
  # from the extracted layout
  set ::clock_tree_built 1
  source $::env(TPK_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc tpk_eco::slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

proc tpk_eco::ps {value} {
  format %.1f $value
}

# Port buffers are kept from repair, so one that drives a long wire to its
# pin past the slew limit is sized up here, one drive step at a time.
proc tpk_eco::slow_port_buffers {} {
  variable next_layout
  if {$next_layout} {
    return [slow_port_buffers_bound]
  }
  with_output_to_variable text {report_check_types -max_slew -violators}
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [lindex $line 0]
    if {![regexp {^(.*)/Y$} $pin -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst isDoNotTouch] && [tpk_ports::is_buffer $inst]} {
      dict set found $name $inst
    }
  }
  return [dict values $found]
}

# From release 2.1 (NEXT_LAYOUT=1): the sign-off
# command read up to 33 ps (11%) more slew at a port buffer than this
# stage's extraction of the same layout (runs/16_next_layout.rst), so a
# port buffer counts as slow from TPK_ECO_SLEW_SHARE of the limit (0.85) on.
proc tpk_eco::slew_limit {} {
  with_output_to_variable text {report_check_types -max_slew}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> limit]} {
      return $limit
    }
  }
  error "eco: no slew limit in: $text"
}

proc tpk_eco::slow_port_buffers_bound {} {
  variable slew_share
  set bound [expr {$slew_share * [slew_limit]}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![tpk_ports::is_buffer $inst]} {
      continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set at_port 1
      }
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if {!$at_port || $pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $bound} {
      lappend found $inst
    }
  }
  return $found
}

proc tpk_eco::size_up {inst} {
  set steps {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f}
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavour]} {
    return 0
  }
  set next [lindex $steps [expr {[lsearch -exact $steps $size] + 1}]]
  if {$next eq ""} {
    return 0
  }
  set new [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
  if {$new eq "NULL"} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch 1
  return 1
}

proc tpk_eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc tpk_eco::run {} {
  variable here
  variable next_layout
  variable hold_margin
  variable setup_margin
  set block [ord::get_db_block]
  set file [open [file join $::env(REPORTS_DIR) eco.rpt] w]
  file delete -force [file join $::env(REPORTS_DIR) eco_drc.rpt]
  set_propagated_clock [all_clocks]

  extract eco_before
  lassign [slacks] setup hold
  say $file "before: worst setup [ps $setup] ps, worst hold [ps $hold] ps (extracted, each corner)"

  source [file join $here port_buffers.tcl]
  set ports [tpk_ports::missing]
  say $file "ports meeting logic without a buffer: [llength $ports] [join $ports]"
  set slow [slow_port_buffers]
  say $file "port buffers over the slew limit: [llength $slow] [lmap inst $slow {$inst getName}]"
  set need_hold [expr {$hold < $hold_margin}]
  set need_setup [expr {$setup < $setup_margin}]
  if {!$need_hold && !$need_setup && ![llength $ports] && ![llength $slow]} {
    say $file "no change: setup and hold meet the stage's margins ($setup_margin and $hold_margin ps), every port has its buffer within the slew limit"
    close $file
    return
  }

  # Repair, with fillers out of the way and the global router told. Routing
  # again can raise a port buffer's slew, so in the candidate for the next
  # layout a second pass sizes the port buffers that the extraction after
  # the first still finds slow.
  for {set pass 1} {1} {incr pass} {
    set fillers {}
    foreach inst [$block getInsts] {
      if {[string match FILLER_* [$inst getName]]} {
        dict set fillers [[$inst getMaster] getName] 1
      }
    }
    remove_fillers
    set_dont_use $::env(TPK_DONT_USE)
    global_route -start_incremental
    set before [snapshot]
    if {$pass == 1 && [llength $ports]} {
      tpk_ports::guard
    }
    for {set round 0} {$round < 3 && [llength $slow]} {incr round} {
      foreach inst $slow {
        size_up $inst
      }
      set slow [slow_port_buffers]
    }
    if {$pass == 1 && $need_hold} {
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    }
    if {$pass == 1 && $need_setup} {
      repair_timing -setup -setup_margin $setup_margin -verbose
    }

    # legalize only what changed
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
      }
    }

    # nets of the changed cells are routed again
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] -verbose 1
    filler_placement [dict keys $fillers]
    global_connect

    set added 0
    set resized 0
    foreach inst $changed {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        incr resized
        puts $file "resized $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
      } else {
        incr added
        puts $file "added $name [[$inst getMaster] getName]"
      }
    }
    extract [expr {$pass == 1 ? "eco_after" : "eco_after_$pass"}]
    lassign [slacks] setup hold
    say $file "[expr {$pass == 1 ? "" : "pass $pass "}]changed: $added cells added, $resized resized, [dict size $nets] nets routed again"
    say $file "after: worst setup [ps $setup] ps, worst hold [ps $hold] ps (extracted, each corner)"
    set slow [slow_port_buffers]
    say $file "after: port buffers over the slew limit: [llength $slow] [lmap inst $slow {$inst getName}]"
    if {!$next_layout || ![llength $slow] || $pass == 2} {
      break
    }
  }
  close $file
}

tpk_eco::run
