# Scan chains, stitched by location after the first global placement, and
# again after the clock tree with the flops of each leaf clock net together
# (flow/cts_post.tcl).
# Chain 15 holds the ring_clk flops; chains 0 to 14 share the core_clk flops
# in horizontal bands, each running east in its lower half and back west in
# its upper half, so that both ends lie near the scan pins on the west edge.

set block [ord::get_db_block]
set chain_count 16
set ring_chain 15

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a register, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# a constant or a buffer that now drives nothing goes, and so on upstream
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set upstream "NULL"
    if {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    core_clk { lappend core_flops [list $inst {*}[location $inst]] }
    ring_clk { lappend ring_flops [list $inst {*}[location $inst]] }
    default { error "scan_stitch: [$inst getName] is clocked by $root" }
  }
}
if {![llength $core_flops] || ![llength $ring_flops]} {
  error "scan_stitch: [llength $core_flops] core_clk and [llength $ring_flops] ring_clk scan flops"
}

# Units of the walk: each flop alone after global placement; once the clock
# tree stands (::tpk_scan_by_clock), the flops of one leaf clock net
# together at their centre, so that a chain leaves a leaf net as seldom as
# possible and most shift paths see only that net's skew.
proc scan_units {flops} {
  if {![info exists ::tpk_scan_by_clock] || !$::tpk_scan_by_clock} {
    return [lmap entry $flops { list [list $entry] [lindex $entry 1] [lindex $entry 2] }]
  }
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set units {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach entry $members {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set count [llength $members]
    lappend units [list $members [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $units
}

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

# east along the lower half of a band, back west along the upper half; the
# flops of a unit in the direction of travel
proc serpentine {units} {
  set by_y [lsort -integer -index 2 $units]
  set half [expr {[unit_flops $by_y] / 2}]
  set lower {}
  set upper {}
  set count 0
  foreach unit $by_y {
    if {$count < $half} {
      lappend lower $unit
    } else {
      lappend upper $unit
    }
    incr count [llength [lindex $unit 0]]
  }
  set order {}
  foreach unit [lsort -integer -index 1 $lower] {
    foreach entry [lsort -integer -index 1 [lindex $unit 0]] {
      lappend order [lindex $entry 0]
    }
  }
  foreach unit [lsort -integer -decreasing -index 1 $upper] {
    foreach entry [lsort -integer -decreasing -index 1 [lindex $unit 0]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# core_clk bands by flop count, a unit never split between two chains
set chains [dict create]
set units [lsort -integer -index 2 [scan_units $core_flops]]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
set chain 0
set band {}
set count 0
foreach unit $units {
  lappend band $unit
  incr count [llength [lindex $unit 0]]
  if {$chain < $core_chains - 1 && $count >= ($chain + 1) * $total / $core_chains} {
    dict set chains $chain [serpentine $band]
    set band {}
    incr chain
  }
}
dict set chains $chain [serpentine $band]
if {$chain != $core_chains - 1} {
  error "scan_stitch: $core_chains core_clk chains wanted, [expr {$chain + 1}] made"
}
dict set chains $ring_chain [serpentine [scan_units $ring_flops]]

# A chain must not end on a synchronizer's first stage, or that stage would
# drive a port besides the second stage.
dict for {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match *stage1_q* [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < 0 || [string match *stage1_q* [[lindex $members $end] getName]]} {
    error "scan_stitch: chain $chain holds only first synchronizer stages"
  }
  set tail [lindex $members $end]
  set members [lreplace $members $end $end]
  lappend members $tail
  dict set chains $chain $members
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# stitch, with a list of every chain for the shift simulation
set chain_list [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_list "# chain clock length first_flop last_flop, then the chain's flops from scan_in to scan_out"
dict for {chain members} $chains {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  puts $chain_list "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  foreach inst $members {
    puts $chain_list "  [$inst getName]"
  }
}
close $chain_list

dict for {chain members} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      $scan_input disconnect
      remove_dead_driver $old_net
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $old_net
  }

  # The chain's last flop also drives logic, so the port gets a buffer of
  # its own, which repair must leave in place.
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  lassign [location [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  $buffer setDoNotTouch 1
  puts [format "scan_stitch: chain %2d %5d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
