# Scan chains, stitched by location after the first global placement.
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

# east along the lower half of a band, back west along the upper half
proc serpentine {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  lmap entry [concat $lower $upper] { lindex $entry 0 }
}

set chains [dict create]
set by_y [lsort -integer -index 2 $core_flops]
set core_chains [expr {$chain_count - 1}]
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [serpentine [lrange $by_y $first $last]]
}
dict set chains $ring_chain [serpentine $ring_flops]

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

# stitch
dict for {chain members} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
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
  $out_port connect $previous
  puts [format "scan_stitch: chain %2d %5d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
