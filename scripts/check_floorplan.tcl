# Floorplan and scan targets of lytham_tpk, held to a placed DEF
# usage: TPK_DEF=placed.def TPK_LEFS="tech.lef cells.lef .." TPK_CONFIG=flow/config.mk
#        TPK_OUTLINE=flow/outline.mk openroad -no_init -exit scripts/check_floorplan.tcl

foreach name {TPK_DEF TPK_LEFS TPK_CONFIG TPK_OUTLINE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL: $name is not set"
    exit 1
  }
}

set failures 0
proc pass {check text} {
  puts [format "check_floorplan: pass  %-14s %s" $check $text]
}
proc fail {check text} {
  global failures
  incr failures
  puts [format "check_floorplan: FAIL  %-14s %s" $check $text]
}

# settings, as make would read them
proc read_settings {path} {
  set settings [dict create]
  set handle [open $path]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}
set config [read_settings $::env(TPK_CONFIG)]
set outline [read_settings $::env(TPK_OUTLINE)]

foreach lef $::env(TPK_LEFS) {
  read_lef $lef
}
read_def $::env(TPK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [dict get $outline TPK_NOTCH_X]
set notch_y [dict get $outline TPK_NOTCH_Y]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]

# outline
set planned_width [dict get $outline TPK_DIE_WIDTH]
set planned_height [dict get $outline TPK_DIE_HEIGHT]
if {abs($width - $planned_width) > 0.001 || abs($height - $planned_height) > 0.001} {
  fail outline "die $width x $height, settings $planned_width x $planned_height"
} else {
  pass outline "die $width x $height um, notch x > $notch_x, y > $notch_y"
}

# nothing of ours in the notch
proc in_notch {box} {
  global notch_x_dbu notch_y_dbu
  expr {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu}
}
set intruders {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  fail notch "[llength $intruders] instances in the notch, such as [lindex $intruders 0]"
} else {
  pass notch "no instance in the notch"
}
set notch_rows 0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  if {[in_notch $box]} {
    incr notch_rows
  }
}
if {$notch_rows} {
  fail notch "$notch_rows rows reach into the notch"
} else {
  pass notch "no row in the notch"
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x_dbu && [$box yMin] <= $notch_y_dbu && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set covered 1
  }
}
if {$covered} {
  pass notch "placement blockage over the notch"
} else {
  fail notch "no placement blockage covers the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x_dbu && [$box yMin] <= $notch_y_dbu && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach level {1 2 3 4 5 6 7 8 9} {
  if {"M$level" ni $obstructed} {
    lappend missing M$level
  }
}
if {[llength $missing]} {
  fail notch "no routing obstruction over the notch on $missing"
} else {
  pass notch "routing obstructions over the notch on M1 to M9"
}

# utilization of the L after macros and halos, counted on the rows
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([um [$box getDX]] + 4) * ([um [$box getDY]] + 4)}]
}
set utilization [expr {100 * $cell_area / $row_area}]
set l_utilization [expr {100 * $cell_area / ($l_area - $macro_area)}]
set summary [format "%.1f%% of the rows (%.0f of %.0f um2), %.1f%% of the L less macros and halos" \
  $utilization $cell_area $row_area $l_utilization]
if {$utilization > 70.0} {
  fail utilization "$summary, over 70%"
} else {
  pass utilization $summary
}

# ports on their edges and layers
proc port_rule {name} {
  switch -glob -- $name {
    core_clk - core_rst_n { return {left {M4 M6}} }
    vtx_* - tri_* - scan_* { return {left {M4 M6}} }
    blk_* { return {bottom {M5 M7}} }
    ring_* { return {top {M5 M7}} }
  }
  return {}
}
set north_west_end $width
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$die yMax]} {
    set north_west_end [expr {min($north_west_end, [um [$box xMin]])}]
  }
}
set port_faults {}
set by_edge_layer [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule [port_rule $name]
  if {![llength $rule]} {
    lappend port_faults "$name has no planned edge"
    continue
  }
  lassign $rule edge layers
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend port_faults "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set on_edge [dict create left [expr {[$box xMin] == 0}] bottom [expr {[$box yMin] == 0}] \
        top [expr {[$box yMax] == [$die yMax]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_edge $edge]} {
        lappend port_faults "$name at ($x, $y) is not on the $edge edge"
      }
      if {$layer ni $layers} {
        lappend port_faults "$name is on $layer, not on $layers"
      }
      if {[in_notch $box]} {
        lappend port_faults "$name at ($x, $y) lies in the notch"
      }
      if {[string match core_* $name] && abs($y - $height / 2) > 0.05 * $height} {
        lappend port_faults "$name at y $y is not at the middle of the west edge"
      }
      if {[string match scan_* $name] && $y < 0.75 * $height} {
        lappend port_faults "$name at y $y is not towards the top"
      }
      if {[string match blk_* $name] && $x < $notch_x} {
        lappend port_faults "$name at x $x is not under the south arm"
      }
      if {[string match ring_* $name] && $x > $north_west_end} {
        lappend port_faults "$name at x $x is not in the channel at the west end of the macro row"
      }
      dict lappend by_edge_layer "$edge $layer" [expr {$edge in {left right} ? $y : $x}]
    }
  }
}
dict for {key places} $by_edge_layer {
  set pitch [um [[$tech findLayer [lindex $key 1]] getPitch]]
  set places [lsort -real $places]
  for {set index 1} {$index < [llength $places]} {incr index} {
    set gap [expr {[lindex $places $index] - [lindex $places [expr {$index - 1}]]}]
    if {$gap < 4 * $pitch - 0.001} {
      lappend port_faults "pins on $key only [format %.3f $gap] um apart, under four tracks"
      break
    }
  }
}
if {[llength $port_faults]} {
  foreach fault [lrange $port_faults 0 9] {
    fail pins $fault
  }
  if {[llength $port_faults] > 10} {
    fail pins "and [expr {[llength $port_faults] - 10}] more"
  }
} else {
  pass pins "[llength [$block getBTerms]] ports on their edges and layers, four tracks apart" 
}

# macros: groups, orientation, back-to-back pairs, grid
set groups {
  {strip  fakeram_256x64  {*u_strip*g_stage*}  4 north}
  {dedup  fakeram_256x64  {*u_dedup*g_bank*}   8 north}
  {store  fakeram_256x128 {*u_packer*g_store*} 4 store}
  {writer fakeram_256x128 {*u_writer*g_stage*} 4 writer}
}
set macro_faults {}
set grouped 0
foreach group $groups {
  lassign $group label master pattern count place
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  incr grouped [llength $members]
  if {[llength $members] != $count} {
    lappend macro_faults "$label: [llength $members] macros, not $count"
    continue
  }
  foreach inst $members {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {$orient ni {R0 MY}} {
      lappend macro_faults "$name is $orient, not upright"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box yMin] % 48 != 0} {
      lappend macro_faults "$name at y [um [$box yMin]] is off the M4 tracks"
    }
    switch -- $place {
      north {
        # two macro rows, with up to 4 um between them
        if {[$box yMin] < [$die yMax] - 2 * [$box getDY] - 4 * $dbu || [$box xMax] > $notch_x_dbu} {
          lappend macro_faults "$name is outside the north band of the west arm"
        }
      }
      store {
        if {[$box yMin] != 0 || [um [$box xMax]] > $notch_x - 20.0 + 0.001} {
          lappend macro_faults "$name is not on the south edge 20 um west of the notch line"
        }
      }
      writer {
        if {[$box xMin] < $notch_x_dbu || [$box yMax] != $notch_y_dbu} {
          lappend macro_faults "$name does not hang from the notch in the south arm"
        }
      }
    }
    # the partner: the other orientation, back to back, 2 um apart
    set partner ""
    foreach other $members {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$orient eq "R0" && [$other getOrient] eq "MY" && abs([um [expr {[$other_box xMin] - [$box xMax]}]] - 2.0) < 0.2} {
        set partner $other
      }
      if {$orient eq "MY" && [$other getOrient] eq "R0" && abs([um [expr {[$box xMin] - [$other_box xMax]}]] - 2.0) < 0.2} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend macro_faults "$name has no back-to-back partner"
    }
  }
}
if {$grouped != [llength $macros]} {
  lappend macro_faults "[expr {[llength $macros] - $grouped}] macros belong to no group"
}
if {[llength $macro_faults]} {
  foreach fault $macro_faults {
    fail macros $fault
  }
} else {
  pass macros "[llength $macros] macros upright in back-to-back pairs, in their bands, on the M4 tracks"
}

# routing layers in the flow's settings and in the layout
set layer_faults {}
foreach name {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $config $name]} {
    lappend layer_faults "$name is not set in $::env(TPK_CONFIG)"
    continue
  }
  foreach layer [dict get $config $name] {
    if {![regexp {^M(\d)$} $layer -> level] || $level > 7} {
      lappend layer_faults "$name names $layer, above M7"
    }
  }
}
if {[dict exists $config MAX_ROUTING_LAYER] && [dict get $config MAX_ROUTING_LAYER] ne "M7"} {
  lappend layer_faults "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER], not M7"
}
# signal wiring as written in the DEF's NETS section
set high_wires 0
set handle [open $::env(TPK_DEF)]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER)\s+M[89]\M} $line]} {
    incr high_wires
  }
}
close $handle
if {$high_wires} {
  lappend layer_faults "$high_wires signal wire segments on M8 or M9"
}
if {[llength $layer_faults]} {
  foreach fault $layer_faults {
    fail layers $fault
  }
} else {
  pass layers "signals on M[string range [dict get $config MIN_ROUTING_LAYER] 1 end] to M7, pins on [dict get $config IO_PLACER_H] [dict get $config IO_PLACER_V]"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# scan inputs and ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail scan "$plain_flops flip-flops without scan"
}
set chains_ok 0
for {set chain 0} {$chain < 16} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail scan "chain $chain: scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set last ""
  set fault ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [expr {$last eq {} ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set fault "ends on $target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set fault "meets $name twice or outside the scan flops"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $target
    set root [clock_root [$target findITerm CLK]]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "stops at $name"
      break
    }
  }
  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "mixes clocks $clocks"
  }
  if {$fault eq "" && [string match *stage1_q* [$last getName]]} {
    set fault "ends on the synchronizer stage [$last getName]"
  }
  if {$fault ne ""} {
    fail scan "chain $chain: $fault"
  } else {
    incr chains_ok
    puts [format "check_floorplan:       scan chain %2d: %5d flops on %s" $chain $length $clocks]
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail scan "$unchained scan flops are on no chain"
}
if {$chains_ok == 16 && !$unchained && !$plain_flops} {
  pass scan "16 chains from scan_in to scan_out, one clock each, [dict size $scan_flops] flops"
}

# scan_en reaches every scan flop through a buffer tree
set enable [$block findBTerm scan_en]
set enable_faults {}
set direct 0
set widest 0
set reached 0
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  lappend enable_faults "scan_en drives nothing"
} else {
  set queue [list [$enable getNet]]
  set first 1
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set loads 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
        incr reached
        if {$first} {
          incr direct
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
    set first 0
  }
  if {$reached != [dict size $scan_flops]} {
    lappend enable_faults "scan_en reaches $reached of [dict size $scan_flops] scan enables"
  }
  if {$direct > 64} {
    lappend enable_faults "the scan_en port drives $direct scan enables with no buffer"
  }
}
if {[llength $enable_faults]} {
  foreach fault $enable_faults {
    fail scan_en $fault
  }
} else {
  pass scan_en "buffer tree to $reached scan enables, widest net $widest loads"
}

# macros legal: placed, inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set legal_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend legal_faults "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend legal_faults "[$inst getName] reaches outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend legal_faults "[$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend legal_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $legal_faults]} {
  foreach fault $legal_faults {
    fail legality $fault
  }
} else {
  pass legality "[llength $macros] macros placed inside the die, on the grid, without overlap"
}

# every supply pin of every instance on a supply net
set unconnected 0
set first_unconnected ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial] || [$net getSigType] != $type} {
      incr unconnected
      if {$first_unconnected == ""} {
        set first_unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  fail supply "$unconnected supply pins on no supply net of their kind, first $first_unconnected"
} else {
  pass supply "every supply pin of every instance on its supply net"
}

if {$failures} {
  puts "check_floorplan: FAILED, $failures faults in $::env(TPK_DEF)"
  exit 1
}
puts "check_floorplan: PASSED, $::env(TPK_DEF)"
exit 0
