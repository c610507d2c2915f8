# Hand-off views against the routed block's port list, in OpenROAD

set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL  $text"
}

proc plural {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc needs {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc view {name} {
  set path [file join $::views $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name is missing or empty"
    return ""
  }
  return $path
}

# Compares a view's ports, a dict of name to kind, with the block's.
proc compare_ports {label found expected} {
  set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
  set wrong [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  if {[llength $missing]} {
    fail "$label lacks [plural [llength $missing] port]: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fail "$label has [plural [llength $extra] port] that the block lacks: [lrange $extra 0 9]"
  }
  if {[llength $wrong]} {
    set name [lindex $wrong 0]
    fail "$label gives [plural [llength $wrong] port] another direction, such as $name ([dict get $found $name], not [dict get $expected $name])"
  }
  if {![llength $missing] && ![llength $extra] && ![llength $wrong]} {
    puts "ok    $label has all [dict size $expected] ports with their directions"
  }
}

# Returns the index of the brace that closes the one at start.
proc closing_brace {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  return -1
}

# Returns the body of the first group of this header after start, or "".
proc group_body {text header {start 0}} {
  set at [string first $header $text $start]
  if {$at < 0} {
    return ""
  }
  set open [string first "\{" $text $at]
  set close [closing_brace $text $open]
  if {$close < 0} {
    return ""
  }
  return [string range $text [expr {$open + 1}] [expr {$close - 1}]]
}

# Clock-to-output of one arc, the late rise at the table's first point:
# {delay slew load}, or "" where the model has no such arc. The model gives
# early times in the groups with an sdf_cond, so those are passed over.
proc clock_to_output {text clock output} {
  set pin [group_body $text "pin(\"$output\")"]
  set start 0
  while {[set at [string first "timing()" $pin $start]] >= 0} {
    set timing [group_body $pin "timing()" $at]
    set start [expr {$at + [string length $timing]}]
    if {![regexp "related_pin\\s*:\\s*\"$clock\"" $timing] || ![regexp {timing_type\s*:\s*rising_edge} $timing]
        || [regexp {sdf_cond} $timing]} {
      continue
    }
    if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\(\s*"([-0-9.eE+]+)} $timing -> template delay]} {
      return ""
    }
    set table [group_body $text "lu_table_template($template)"]
    regexp {index_1\(\s*"([-0-9.eE+]+)} $table -> slew
    regexp {index_2\(\s*"([-0-9.eE+]+)} $table -> load
    return [list $delay $slew $load]
  }
  return ""
}

set views [needs TPK_VIEWS]
set design lytham_tpk
lassign [needs TPK_NOTCH] notch_x notch_y

# the routed block's ports
set expected [dict create]
set supplies [dict create]
set signals [dict create]
if {[set path [view work/$design.ports]] eq ""} {
  exit 1
}
set file [open $path]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name direction kind
  dict set expected $name $direction
  if {$kind in {POWER GROUND}} {
    dict set supplies $name [string tolower $kind]
  } else {
    dict set signals $name [string tolower $direction]
  }
}
close $file
puts "block: [dict size $expected] ports, [dict size $supplies] of them supplies"

# abstract
if {[set lef [view $design.lef]] ne ""} {
  read_lef [needs TPK_TECH_LEF]
  if {[catch {read_lef $lef} message]} {
    fail "$design.lef can't be read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fail "$design.lef has no macro $design"
  } else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set found [dict create]
    set in_notch {}
    foreach term [$master getMTerms] {
      dict set found [$term getName] [$term getIoType]
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
            lappend in_notch [$term getName]
          }
        }
      }
    }
    compare_ports "$design.lef" $found $expected
    foreach box [$master getObstructions] {
      if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
        lappend in_notch "obstruction on [[$box getTechLayer] getName]"
      }
    }
    if {[llength $in_notch]} {
      fail "$design.lef has shapes in the notch: [lrange [lsort -unique $in_notch] 0 9]"
    } else {
      puts "ok    $design.lef leaves the notch above x $notch_x and y $notch_y free"
    }
  }
}

# timing models
set delays [dict create]
foreach corner [needs TPK_VIEW_CORNERS] {
  set name ${design}_$corner.lib
  if {[set lib [view $name]] eq ""} {
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    fail "$name can't be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    fail "$name has no cell ${design}_$corner/$design"
    continue
  }
  set found [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set found [get_name $bit] [get_property $bit direction]
    }
  }
  $ports finish
  compare_ports $name $found [dict merge $signals $supplies]

  set file [open $lib]
  set text [read $file]
  close $file
  set arc [clock_to_output $text core_clk blk_valid]
  if {$arc eq ""} {
    fail "$name has no arc from core_clk to blk_valid"
    continue
  }
  lassign $arc delay slew load
  dict set delays $corner $delay
  puts [format "arc   %-18s core_clk rise to blk_valid rise %8.2f ps (clock slew %s ps, load %s fF)" $name $delay $slew $load]
}

# the fast model's clock-to-output below the slow one's
set corners [needs TPK_VIEW_CORNERS]
set slow [lindex $corners 0]
set fast [lindex $corners end]
if {[dict exists $delays $slow] && [dict exists $delays $fast]} {
  if {[dict get $delays $fast] < [dict get $delays $slow]} {
    puts "ok    clock-to-output at $fast ([dict get $delays $fast] ps) is below that at $slow ([dict get $delays $slow] ps)"
  } else {
    fail "clock-to-output at $fast ([dict get $delays $fast] ps) is not below that at $slow ([dict get $delays $slow] ps)"
  }
} else {
  fail "no clock-to-output to compare between $slow and $fast"
}

if {$failures} {
  puts "views: [plural $failures check] failed"
  exit 1
}
puts "views: all checks passed"
