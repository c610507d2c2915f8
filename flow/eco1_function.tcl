# Release 1.1 functional ECO on the routed 1.0 database: format bit 2
# turns vertex merging off at the dedup's canonical slot output.
#
# Each canonical slot bit leaves its output register as QN. Where that net
# (or a buffer or inverter behind it) feeds the strip former, one gate goes
# between: with merging off the gate gives the slot's own number, otherwise
# it passes the register. The register's own hold path and the scan chain
# stay on the old net. Format bit 2 comes from the configuration register,
# whose QN reads 1 while merging is on.

namespace eval tpk_eco1 {
  variable block [ord::get_db_block]
  variable report [open [file join $::env(REPORTS_DIR) eco1_function.rpt] w]
  variable added {}
  variable touched {}
  variable gate_and AND2x2_ASAP7_75t_R
  variable gate_or OR2x2_ASAP7_75t_R
  variable repeater BUFx4_ASAP7_75t_R
  variable local_buffer BUFx4_ASAP7_75t_R
  variable local_inverter INVx4_ASAP7_75t_R
  variable repeater_step 70.0
  variable group_size 18
}

proc tpk_eco1::say {text} {
  variable report
  puts "eco1: $text"
  puts $report $text
}

proc tpk_eco1::is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}

proc tpk_eco1::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tpk_eco1::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# register pins reached from a load pin through logic
proc tpk_eco1::reached {iterm depth} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {$depth == 0} {
    error "eco1: cone of [$inst getName] is deeper than expected"
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set result {}
  foreach load [loads $net] {
    foreach pin [reached $load [expr {$depth - 1}]] {
      if {$pin ni $result} {
        lappend result $pin
      }
    }
  }
  return $result
}

proc tpk_eco1::new_inst {master name x y} {
  variable block
  variable added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc tpk_eco1::new_net {name} {
  odb::dbNet_create [set tpk_eco1::block] $name
}

proc tpk_eco1::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# Split one net: loads that only reach the strip former move behind a new
# gate, the hold path and scan stay. A buffer or inverter that feeds both
# is split one level further on.
proc tpk_eco1::split {net register inverted constant bit} {
  variable gates
  set own "[$register getName]/D"
  set moved {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst] && $pin eq "SI"} {
      continue
    }
    set reach [reached $iterm 8]
    if {$reach eq [list $own]} {
      continue
    }
    if {$own ni $reach} {
      foreach target $reach {
        if {![string match u_strip.* $target]} {
          error "eco1: bit $bit reaches $target outside the strip former"
        }
      }
      lappend moved $iterm
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      split [output_net $inst] $register $inverted $constant $bit
    } elseif {[string match INV* $master]} {
      split [output_net $inst] $register [expr {!$inverted}] $constant $bit
    } else {
      error "eco1: $master [$inst getName] feeds both the hold path and the strip former of bit $bit"
    }
  }
  if {![llength $moved]} {
    return
  }

  # the value the strip former must see with merging off
  set level [expr {$constant ^ $inverted}]
  set index [llength $gates]
  set name eco1_canon_${bit}_$index
  set first [[lindex $moved 0] getInst]
  lassign [$first getLocation] x y
  if {$level} {
    set gate [new_inst $tpk_eco1::gate_or $name $x $y]
  } else {
    set gate [new_inst $tpk_eco1::gate_and $name $x $y]
  }
  set out [new_net ${name}_y]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out
  }
  [$gate findITerm A] connect $net
  [$gate findITerm Y] connect $out
  touch $net
  lappend gates [list $gate $level]
}

proc tpk_eco1::run {} {
  variable block
  variable added
  variable touched
  variable gates {}

  # fillers out, global router told
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  remove_fillers
  global_route -start_incremental

  # one gate per strip load group of each canonical slot bit
  for {set bit 0} {$bit < 64} {incr bit} {
    set register [$block findInst "u_dedup.leaf_q\[$bit\]\$_DFFE_PP_"]
    if {$register eq "NULL"} {
      error "eco1: no register u_dedup.leaf_q\[$bit\]"
    }
    set slot [expr {$bit / 4}]
    set constant [expr {($slot >> ($bit % 4)) & 1}]
    split [[$register findITerm QN] getNet] $register 1 $constant $bit
  }
  say "canonical slot bits: 64, gates: [llength $gates]"

  # merge control: QN of format bit 2 is 1 while merging is on, carried by
  # repeaters from the configuration unit to the dedup
  set source [$block findInst "u_cfg.cfg_q\[10\]\$_DFFE_PP_"]
  if {$source eq "NULL"} {
    error "eco1: no register u_cfg.cfg_q\[10\] (format bit 2)"
  }
  set merge_on [[$source findITerm QN] getNet]
  touch $merge_on
  lassign [$source getLocation] x0 y0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $gates {
    lassign [[lindex $entry 0] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x1 [expr {$sum_x / [llength $gates]}]
  set y1 [expr {$sum_y / [llength $gates]}]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
  set count [expr {max(1, int(ceil($distance / $tpk_eco1::repeater_step)))}]
  set net $merge_on
  for {set n 0} {$n < $count} {incr n} {
    set share [expr {double($n) / $count}]
    set repeater [new_inst $tpk_eco1::repeater eco1_merge_repeater_$n \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    [$repeater findITerm A] connect $net
    set net [new_net eco1_merge_on_$n]
    [$repeater findITerm Y] connect $net
  }
  say "merge control: [format %.0f $distance] um from the configuration register, $count repeaters"

  # local drivers, one for each group of gates of one polarity
  foreach level {0 1} {
    set members {}
    foreach entry $gates {
      if {[lindex $entry 1] == $level} {
        lappend members [lindex $entry 0]
      }
    }
    set members [lsort -command tpk_eco1::by_y $members]
    set groups [expr {int(ceil(double([llength $members]) / $tpk_eco1::group_size))}]
    set per [expr {int(ceil(double([llength $members]) / max(1, $groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $members [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach gate $group {
        lassign [$gate getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$level} {
        set driver [new_inst $tpk_eco1::local_inverter eco1_merge_off_driver_$g $x $y]
        set local [new_net eco1_merge_off_$g]
      } else {
        set driver [new_inst $tpk_eco1::local_buffer eco1_merge_on_buffer_$g $x $y]
        set local [new_net eco1_merge_on_local_$g]
      }
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $local
      foreach gate $group {
        [$gate findITerm B] connect $local
      }
      say "[expr {$level ? "merge off" : "merge on"}] driver [$driver getName]: [llength $group] gates"
    }
  }

  # only the new cells move; every start cell is locked in place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed are routed again
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) eco1_drc.rpt] -verbose 1
  filler_placement [dict keys $fillers]
  global_connect

  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $tpk_eco1::report "added [$inst getName] [[$inst getMaster] getName] at [expr {$x / double($units)}] [expr {$y / double($units)}]"
  }
  say "changed: [llength $added] cells added, [dict size $touched] nets routed again"
  close $tpk_eco1::report
  write_db [file join $::env(RESULTS_DIR) 6_1_eco1_function.odb]
}

proc tpk_eco1::by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

tpk_eco1::run
