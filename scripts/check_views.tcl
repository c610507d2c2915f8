# Hand-off views read back in OpenROAD, each constraints file in plain OpenSTA

set failures 0
set design lytham_tpk

proc fail {text} {
  incr ::failures
  puts "FAIL  $text"
}

proc ok {text} {
  puts "ok    $text"
}

proc note {text} {
  puts "note  $text"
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

proc contents {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc view {name} {
  set path [file join $::views $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name is missing or empty"
    return ""
  }
  return $path
}

proc finish {} {
  if {$::failures} {
    puts "views: [plural $::failures check] failed"
    exit 1
  }
  puts "views: all checks passed"
  exit 0
}

# RTL top's ports bit by bit, name to direction
proc rtl_ports {path} {
  set text [contents $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text
  if {![regexp -indices "module\\s+$::design\\M" $text at]} {
    error "$path has no module $::design"
  }
  set open [string first "(" $text [lindex $at 1]]
  set header [string range $text [lindex $at 1]+1 $open-1]
  if {[string first "#" $header] >= 0} {
    error "$path gives $::design parameters, which this check can't follow"
  }
  set depth 0
  for {set close $open} {$close < [string length $text]} {incr close} {
    switch -- [string index $text $close] {
      "(" { incr depth }
      ")" { if {[incr depth -1] == 0} { break } }
    }
  }
  set ports [dict create]
  set direction ""
  foreach declaration [split [string range $text $open+1 $close-1] ","] {
    set words [regexp -all -inline {\[[^\]]*\]|[^\s\[]+} $declaration]
    if {![llength $words]} {
      continue
    }
    if {[lindex $words 0] in {input output inout}} {
      set direction [lindex $words 0]
    } elseif {$direction eq ""} {
      error "$path: port declaration without a direction: [string trim $declaration]"
    }
    set name [lindex $words end]
    set range [lsearch -inline -regexp $words {^\[}]
    if {$range eq ""} {
      dict set ports $name $direction
    } elseif {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      error "$path: the width $range of $name is not a plain number range"
    }
  }
  if {![dict size $ports]} {
    error "$path: no ports found on $::design"
  }
  return $ports
}

# view's ports against the expected ones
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
    fail "$label has [plural [llength $extra] port] that the RTL lacks: [lrange $extra 0 9]"
  }
  if {[llength $wrong]} {
    set name [lindex $wrong 0]
    fail "$label gives [plural [llength $wrong] port] another direction, such as $name ([dict get $found $name], not [dict get $expected $name])"
  }
  if {![llength $missing] && ![llength $extra] && ![llength $wrong]} {
    ok "$label has the [dict size $expected] ports with their directions"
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

# mean early and late clock arrival at the registers, as in views.tcl
proc mean_arrival {clock} {
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach time $times {
      if {![string is double -strict $time] || abs($time) > 1e9} {
        return [list "" "" $count [get_full_name $pin]]
      }
    }
    set early [expr {$early + [lindex $times 0] - $rise}]
    set late [expr {$late + [lindex $times 1] - $rise}]
    incr count
  }
  if {$count == 0} {
    return [list "" "" 0 ""]
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count ""]
}

# arrival figures as written, clock to {early late}
proc figures {text} {
  set found [dict create]
  foreach {-> clock side value} [regexp -all -inline -line {^set (\w+)_(early|late) ([-0-9.]+)$} $text] {
    if {![dict exists $found $clock]} {
      dict set found $clock {"" ""}
    }
    set index [expr {$side eq "late"}]
    dict set found $clock [lreplace [dict get $found $clock] $index $index $value]
  }
  return $found
}

set views [needs TPK_VIEWS]
set work [file join $views work check]

if {[info exists ::env(TPK_CHECK_SDC)]} {
  # one constraints file in plain OpenSTA
  set sdc [needs TPK_CHECK_SDC]
  set label [file tail $sdc]
  set rtl [rtl_ports [needs TPK_RTL_TOP]]
  foreach lib [split [string trim [contents [needs TPK_CHECK_LIBS]]] "\n"] {
    read_liberty $lib
  }
  if {[catch {read_verilog [needs TPK_CHECK_NETLIST]; link_design $design} message]} {
    fail "$label: the netlist can't be linked: $message"
    finish
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$label stops with an error in OpenSTA: $message"
    finish
  }
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
  if {[llength $warnings]} {
    fail "$label reads with [plural [llength $warnings] warning] in OpenSTA, such as [lindex $warnings 0]"
  } else {
    ok "$label reads in OpenSTA with no error or warning"
  }

  # the constraints as the timer holds them, one command a line
  set written [file join $work $label.written]
  write_sdc -no_timestamp $written
  set clocks {}
  set bounded {}
  set delays [dict create]
  foreach command [split [string map [list "\\\n" " "] [contents $written]] "\n"] {
    set ports [regexp -all -inline {get_ports \{[^\}]+\}} $command]
    set ports [lmap port $ports { string range $port 11 end-1 }]
    switch -regexp -- $command {
      {^create_clock} {
        lappend clocks {*}$ports
      }
      {^set_(input|output)_delay} {
        set sides [lmap side {min max} { expr {[string first "-$side" $command] >= 0 ? $side : [continue]} }]
        if {![llength $sides]} {
          set sides {min max}
        }
        foreach port $ports {
          foreach side $sides {
            dict set delays $port $side 1
          }
        }
      }
      {^set_max_delay} {
        if {[regexp {\-from (.*?)(?: -to |$)} $command -> from]} {
          foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $from] {
            lappend bounded [string range $port 11 end-1]
          }
        }
      }
    }
  }
  set open {}
  dict for {port direction} $rtl {
    if {$port in $clocks} {
      continue
    }
    if {$direction eq "input" && $port in $bounded} {
      continue
    }
    if {![dict exists $delays $port min] || ![dict exists $delays $port max]} {
      lappend open $port
    }
  }
  set missing [lmap clock {core_clk ring_clk} { expr {$clock in $clocks ? [continue] : $clock} }]
  if {[llength $missing]} {
    fail "$label creates no clock on [join $missing " and "]"
  }
  if {[llength $open]} {
    fail "$label leaves [plural [llength $open] port] without a minimum and maximum port delay or bound: [lrange $open 0 9]"
  } else {
    ok "$label constrains all [dict size $rtl] ports (clocks on [join $clocks " and "], bounds on [join $bounded " and "])"
  }

  # OpenSTA's own view. Endpoints reached only from the bounded reset pins
  # have no clock, and the bound is their constraint.
  set reached {}
  foreach port $bounded {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      lappend reached [get_full_name $pin]
    }
  }
  with_output_to_variable setup { check_setup -verbose }
  set findings {}
  set section ""
  foreach line [split $setup "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "input port* missing set_input_delay" $section] && $name in $bounded} {
      continue
    }
    if {[string match "unconstrained endpoint*" $section] && $name in $reached} {
      continue
    }
    lappend findings "$section: $name"
  }
  if {[llength $findings]} {
    fail "$label: check_setup reports [plural [llength $findings] finding], such as [lindex $findings 0]"
  } else {
    ok "$label: check_setup reports nothing beyond the bounded reset pins"
  }

  # the arrival figures against the timer's own, with the corner's parasitics
  if {[info exists ::env(TPK_CHECK_SPEF)]} {
    set figures [figures [contents $sdc]]
    read_spef [needs TPK_CHECK_SPEF]
    set counts [needs TPK_CHECK_COUNTS]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [mean_arrival $clock] early late count pin
      if {![dict exists $figures $name] || "" in [dict get $figures $name]} {
        fail "$label gives no early and late arrival figure for $name"
        continue
      }
      lassign [dict get $figures $name] early_figure late_figure
      if {$early eq ""} {
        fail "$label: $name reaches no register with an arrival in OpenSTA[expr {$pin eq "" ? "" : ", first at $pin"}]"
      } elseif {![dict exists $counts $name] || $count != [dict get $counts $name]} {
        fail "$label: $name reaches $count registers in OpenSTA, not the [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] the figures were taken over"
      } elseif {abs($early - $early_figure) > 0.5 || abs($late - $late_figure) > 0.5} {
        fail [format "%s gives %s an arrival of %s ps early and %s ps late, but OpenSTA finds %.3f and %.3f ps" $label $name $early_figure $late_figure $early $late]
      } else {
        ok [format "%s: %s arrives at %.3f ps early and %.3f ps late on average at %d registers in OpenSTA, against %s and %s ps in the file" \
          $label $name $early $late $count $early_figure $late_figure]
      }
    }
  }
  finish
}

# views against the RTL, the routed block's facts and each other
# TPK_CHECK_ONLY and TPK_CHECK_SDC_FILES narrow the check for the damage test.
set kinds {abstract liberty netlist gds spef sdc}
if {[info exists ::env(TPK_CHECK_ONLY)] && [string trim $::env(TPK_CHECK_ONLY)] ne ""} {
  set kinds [string trim $::env(TPK_CHECK_ONLY)]
  note "only the $kinds part of the check runs"
}
set sdc_files {}
if {[info exists ::env(TPK_CHECK_SDC_FILES)]} {
  set sdc_files [string trim $::env(TPK_CHECK_SDC_FILES)]
}
set corners [lmap pair [needs TPK_VIEW_CORNERS] { lindex [split $pair :] 0 }]
set modes [needs TPK_VIEW_MODES]
file mkdir $work

if {[catch {rtl_ports [needs TPK_RTL_TOP]} rtl]} {
  fail "the RTL's ports can't be read: $rtl"
  finish
}
ok "[file tail $::env(TPK_RTL_TOP)] gives $design [dict size $rtl] ports"

if {[set path [view work/$design.layout]] eq ""} {
  finish
}
set layout [dict create ports {} supplies {}]
set straps [dict create]
foreach line [split [string trim [contents $path]] "\n"] {
  switch -- [lindex $line 0] {
    port {
      lassign $line -> name direction kind layers
      dict set layout ports $name [list [string tolower $direction] $kind $layers]
      if {$kind in {POWER GROUND}} {
        dict set layout supplies $name [string tolower $kind]
      }
    }
    strap {
      dict lappend straps [lindex $line 1] [lrange $line 2 end]
    }
    default {
      dict set layout [lindex $line 0] [lrange $line 1 end]
    }
  }
}
lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $layout notch] notch_x notch_y
set covered [lindex [dict get $layout covered] 0]
set supply_only [lindex [dict get $layout supply_only] 0]
set supplies [dict get $layout supplies]
puts "block: die $die_x1 x $die_y1 um, notch above x $notch_x and y $notch_y, signal layers up to [lindex $covered end], supply straps on [join $supply_only " "]"

set found [dict map {name port} [dict get $layout ports] { lindex $port 0 }]
compare_ports "the routed database" [dict filter $found script {name direction} { expr {![dict exists $supplies $name]}}] $rtl
set with_supplies [dict merge $rtl [dict map {name kind} $supplies { string cat inout }]]

# abstract
if {"abstract" in $kinds && [set lef [view $design.lef]] ne ""} {
  read_lef [needs TPK_TECH_LEF]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {[catch {read_lef $lef} message]} {
    fail "$design.lef can't be read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fail "$design.lef has no macro $design"
  } else {
    set um [expr {double($dbu)}]
    if {![$master isBlock] || abs([$master getWidth] / $um - $die_x1 + $die_x0) > 1e-3 || abs([$master getHeight] / $um - $die_y1 + $die_y0) > 1e-3} {
      fail "$design.lef is no block of the die's size ([$master getType], [expr {[$master getWidth] / $um}] x [expr {[$master getHeight] / $um}] um)"
    } else {
      ok "$design.lef is a block of $die_x1 x $die_y1 um"
    }

    set ports [dict create]
    set in_notch {}
    set wrong_layers {}
    set off_edge {}
    set shapes [dict create]
    foreach term [$master getMTerms] {
      set name [$term getName]
      dict set ports $name [string tolower [$term getIoType]]
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend layers $layer
          set rect [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
          dict lappend shapes $name [list $layer {*}$rect]
          lassign $rect x0 y0 x1 y1
          if {$x1 > $notch_x && $y1 > $notch_y} {
            lappend in_notch $name
          }
          if {![dict exists $supplies $name] && $x0 > $die_x0 && $y0 > $die_y0 && $x1 < $die_x1 && $y1 < $die_y1} {
            lappend off_edge $name
          }
        }
      }
      if {[dict exists $layout ports $name] && [lsort -unique $layers] ne [lindex [dict get $layout ports $name] 2]} {
        lappend wrong_layers "$name on [lsort -unique $layers], not [lindex [dict get $layout ports $name] 2]"
      }
    }
    compare_ports "$design.lef" $ports $with_supplies
    if {[llength $wrong_layers]} {
      fail "$design.lef puts [plural [llength $wrong_layers] pin] on other layers than the routed block, such as [lindex $wrong_layers 0]"
    } else {
      ok "$design.lef has every pin on the routed block's layers"
    }
    if {[llength $off_edge]} {
      fail "$design.lef has [plural [llength [lsort -unique $off_edge]] "signal pin"] off the die's edge: [lrange [lsort -unique $off_edge] 0 9]"
    }

    # the supply straps above the signal layers, each one a pin shape
    set absent {}
    dict for {net list} $straps {
      foreach strap $list {
        set match 0
        foreach shape [expr {[dict exists $shapes $net] ? [dict get $shapes $net] : {}}] {
          if {[lindex $shape 0] eq [lindex $strap 0] && [lmap a [lrange $shape 1 end] b [lrange $strap 1 end] { expr {abs($a - $b) < 1e-3} }] eq {1 1 1 1}} {
            set match 1
            break
          }
        }
        if {!$match} {
          lappend absent "$net $strap"
        }
      }
    }
    set strap_count [llength [concat {*}[dict values $straps]]]
    if {$strap_count == 0} {
      fail "the routed block has no supply straps above its signal layers"
    } elseif {[llength $absent]} {
      fail "$design.lef lacks [plural [llength $absent] "supply strap"] of the routed block, such as [lindex $absent 0]"
    } else {
      ok "$design.lef has all $strap_count supply straps on [join $supply_only " "] in the pins [join [dict keys $straps] " and "]"
    }

    # obstructions: the L on each layer up to the top signal layer, no more
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      set rect [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
      dict lappend obstructions [[$box getTechLayer] getName] $rect
      lassign $rect x0 y0 x1 y1
      if {$x1 > $notch_x && $y1 > $notch_y} {
        lappend in_notch "obstruction on [[$box getTechLayer] getName]"
      }
    }
    set l_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
    set short {}
    foreach layer $covered {
      set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]

      # area of the union, on the grid of the rectangles' own edges
      set xs [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }] $die_x0 $die_x1]]
      set ys [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }] $die_y0 $die_y1]]
      set area 0.0
      for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
          set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
          set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
          if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1 || ($x > $notch_x && $y > $notch_y)} {
            continue
          }
          foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
              set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
              break
            }
          }
        }
      }
      if {abs($area - $l_area) > 1e-3} {
        lappend short [format "%s (%.1f of %.1f um2)" $layer $area $l_area]
      }
    }
    set other [lmap layer [dict keys $obstructions] { expr {$layer in $covered ? [continue] : $layer} }]
    if {[llength $short]} {
      fail "$design.lef leaves part of the L open on [join $short ", "]"
    } else {
      ok "$design.lef obstructs the whole L on [join $covered " "]"
    }
    if {[llength $other]} {
      fail "$design.lef has obstructions on [join $other " "] too, which the block only crosses with its supply straps"
    } else {
      ok "$design.lef has no obstruction on any other layer"
    }
    if {[llength $in_notch]} {
      fail "$design.lef has shapes in the notch: [lrange [lsort -unique $in_notch] 0 9]"
    } else {
      ok "$design.lef leaves the notch above x $notch_x and y $notch_y free"
    }
  }
}

# timing models
set delays [dict create]
foreach corner [expr {"liberty" in $kinds ? $corners : {}}] {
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
  compare_ports $name $found [dict merge $rtl $supplies]

  # Every output has a clock-to-output arc, every input a setup arc and,
  # where no false path takes it, a hold arc. The model constraints tell
  # which inputs are held by case analysis or have no hold check.
  set text [contents $lib]
  set constraints [contents [file join $views ${design}_model_$corner.sdc]]
  set held [concat {*}[lmap {-> list} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\}\]]+)\}?\]} $constraints] { set list }]]
  set no_hold [concat {*}[lmap {-> list} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports \{?([^\}\]]+)\}?\]} $constraints] { set list }]]
  set clock_ports [concat {*}[lmap {-> list} [regexp -all -inline -line {^create_clock .* \[get_ports \{?([^\}\]]+)\}?\]} $constraints] { set list }]]
  set arcs [dict create]
  set at 0
  while {[regexp -indices -start $at {\n\s*pin\("([^"]+)"\)} $text whole pin]} {
    set next [regexp -indices -start [lindex $whole 1] -inline {\n\s*(?:pin|bus|pg_pin)\(} $text]
    set end [expr {[llength $next] ? [lindex $next 0 0] : [string length $text]}]
    set body [string range $text [lindex $whole 1] $end]
    set types [lsort -unique [regexp -all -inline {timing_type\s*:\s*\w+} $body]]
    dict set arcs [string range $text {*}$pin] [lmap type $types { lindex [split $type :] end }]
    set at $end
  }
  set lacking {}
  dict for {port direction} $rtl {
    set types [expr {[dict exists $arcs $port] ? [string map {" " ""} [dict get $arcs $port]] : ""}]
    if {$port in $clock_ports} {
      if {[string first max_clock_tree_path $types] < 0} {
        lappend lacking "$port (no clock tree latency)"
      }
    } elseif {$direction eq "output"} {
      if {[string first rising_edge $types] < 0} {
        lappend lacking "$port (no clock-to-output arc)"
      }
    } elseif {$port ni $held} {
      if {[string first setup_rising $types] < 0} {
        lappend lacking "$port (no setup arc)"
      } elseif {$port ni $no_hold && [string first hold_rising $types] < 0} {
        lappend lacking "$port (no hold arc)"
      }
    }
  }
  if {[llength $lacking]} {
    fail "$name lacks arcs at [plural [llength $lacking] port], such as [lrange $lacking 0 4]"
  } else {
    ok "$name has the clocks' tree latency, an arc from the clock at every output and setup and hold at the other inputs (none at [join $held " "], no hold at [join $no_hold " "])"
  }

  if {[set arc [clock_to_output $text core_clk blk_valid]] ne ""} {
    dict set delays $corner [lindex $arc 0]
  }
}

# The fast model's clock-to-output must lie below the slow one's, or a
# session with several corners wrote them.
set slow [lindex $corners 0]
set fast [lindex $corners end]
if {"liberty" in $kinds} {
  if {[dict exists $delays $slow] && [dict exists $delays $fast]} {
    set text [join [lmap corner $corners { expr {[dict exists $delays $corner] ? "[dict get $delays $corner] ps at $corner" : [continue]} }] ", "]
    if {[dict get $delays $fast] < [dict get $delays $slow]} {
      ok "core_clk to blk_valid falls from slow to fast: $text"
    } else {
      fail "core_clk to blk_valid is not below at $fast than at $slow: $text"
    }
  } else {
    fail "no clock-to-output from core_clk to blk_valid to compare between $slow and $fast"
  }
}

# netlists
set counts [dict get $layout cells]
lassign $counts logic_count physical_count physical_masters
foreach {name expected supplies_in cells} [expr {"netlist" ni $kinds ? {} :
    [list $design.v $rtl 0 $logic_count ${design}_physical.v $with_supplies 1 [expr {$logic_count + $physical_count}]]}] {
  if {[set path [view $name]] eq ""} {
    continue
  }
  set text [contents $path]
  if {![regexp -indices "(?:^|\n)module $design\\s*\\(" $text at]} {
    fail "$name has no module $design"
    continue
  }
  set ports [dict create]
  foreach {-> direction high low port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
    if {$high eq ""} {
      dict set ports $port $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    }
  }
  compare_ports $name $ports $expected
  set instances 0
  set physical 0
  foreach {-> master} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+(?:\\\S+|\S+)\s*\(} $text] {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    incr instances
    if {$master in $physical_masters} {
      incr physical
    }
  }
  if {$instances != $cells} {
    fail "$name has $instances cells, not the routed block's $cells"
  } elseif {$supplies_in ? $physical != $physical_count : $physical != 0} {
    fail "$name has $physical fill, tap and decap cells, not [expr {$supplies_in ? $physical_count : 0}]"
  } else {
    ok "$name has the routed block's $instances cells, $physical of them fill, tap and decap cells"
  }
}

# layout
if {"gds" in $kinds && [set gds [view $design.gds]] ne ""} {
  if {[catch {exec cmp $gds [needs TPK_FINAL_GDS]} message]} {
    fail "$design.gds differs from the final GDS [needs TPK_FINAL_GDS]: $message"
  } else {
    ok "$design.gds is the final GDS that sign-off reads"
  }
  set script [file join [file dirname [file normalize [info script]]] check_views_gds.py]
  set status [catch {exec python3 $script $gds $design $die_x1 $die_y1 $notch_x $notch_y [needs TPK_GDS_LAYERS] 2>@1} output]
  set lines [regexp -all -inline -line {^(?:ok|FAIL)  .*$} $output]
  foreach line $lines {
    puts $line
  }
  set failed [llength [lsearch -all $lines FAIL*]]
  incr failures $failed
  if {$status && !$failed} {
    fail "$design.gds can't be read: [lindex [split [string trim $output] "\n"] end]"
  }
}

# parasitics of the sign-off run on this GDS
if {"spef" in $kinds} {
  set source [needs TPK_SPEF_DIR]
  set report [file join [file dirname [file normalize $source]] report.json]
  set layout_hash ""
  if {[file readable $report] && [regexp {"[^"]*\.gds"\s*:\s*"([0-9a-f]{64})"} [contents $report] -> layout_hash]} {
    set hash [lindex [exec sha256sum [file join $views $design.gds]] 0]
    if {$hash eq $layout_hash} {
      ok "the parasitics come from the sign-off run [file dirname $report] on this very GDS"
    } else {
      fail "the sign-off run [file dirname $report] read another GDS (sha256 $layout_hash, not $hash), so its parasitics belong to another layout"
    }
  } else {
    fail "$source lies in no sign-off run whose report names its GDS, so the parasitics can't be matched to this layout"
  }
  foreach corner $corners {
    set name ${design}_$corner.spef
    if {[set path [view $name]] eq ""} {
      continue
    }
    if {[catch {exec cmp $path [file join $source [string toupper $corner].spef]} message]} {
      fail "$name differs from [string toupper $corner].spef of $source: $message"
    } elseif {![regexp [string cat {\*DESIGN "} $design {"}] [read [set file [open $path]] 4096]]} {
      fail "$name has no design $design in its header"
    } else {
      ok "$name is [string toupper $corner].spef of the sign-off run"
    }
    catch {close $file}
  }
}

# Each constraints file must equal the project constraints resolved again
# for its mode with its own figures, so an edit or a later change shows.
source [file join [file dirname [file normalize [info script]]] view_sdc.tcl]
set original [needs TPK_SDC]
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
  set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc}
set sessions {}
foreach corner [expr {"sdc" in $kinds ? $corners : {}}] {
  foreach mode [concat $modes model] {
    set name ${design}_${mode}_$corner.sdc
    if {[llength $sdc_files] && $name ni $sdc_files} {
      continue
    }
    if {[set sdc [view $name]] eq ""} {
      continue
    }
    set text [contents $sdc]
    set lines [split $text "\n"]
    set commands [lsearch -all -inline -not -regexp $lines {^\s*(#.*)?$}]
    set problems {}
    foreach word {source SIGNOFF_MODE TPK_SDC_MODE env(} {
      if {[string first $word $text] >= 0} {
        lappend problems "it names $word"
      }
    }
    if {$mode eq "model" && [lsearch -regexp $commands {^\s*set_driving_cell\M}] >= 0} {
      lappend problems "it has a set_driving_cell"
    }
    set bare {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
      if {[lindex [split [string trim [lindex $lines $index]]] 0] in $exceptions
          && ![string match #* [string trim [lindex $lines $index-1]]] && ![string match #* [string trim [lindex $lines $index+1]]]} {
        lappend bare [lindex $lines $index]
      }
    }
    if {[llength $bare]} {
      lappend problems "[plural [llength $bare] exception] without a reason next to it, such as [lindex $bare 0]"
    }
    set figures [figures $text]
    set again [file join $work $name.again]
    if {[catch {view_sdc::write $original [expr {$mode eq "model" ? "func" : $mode}] $figures {} "" $again [expr {$mode ne "model"}]} message]} {
      lappend problems "the constraints can't be resolved again: $message"
    } elseif {[lsearch -all -inline -not -regexp [split [contents $again] "\n"] {^\s*(#.*)?$}] ne $commands} {
      lappend problems "it is not [file tail $original] resolved for its mode with its own figures"
    }
    if {[llength $problems]} {
      fail "$name: [join $problems "; "]"
    } else {
      ok "$name is [file tail $original] in mode [expr {$mode eq "model" ? "func without set_driving_cell" : $mode}] with [join [lmap {clock times} $figures { string cat "$clock at [join $times " and "] ps" }] ", "] early and late, every exception with its reason"
    }
    lappend sessions [list $corner $mode $sdc]
  }
}

# Library lists for OpenSTA, with the integrated clock gates' CLK to GCLK
# arc freed of its when condition. With that condition OpenSTA passes no
# rising edge through a gate whose SE is held at 1, so mode shift would
# lose the clock at every gated register; sign-off reads them the same way.
set tech [needs TPK_TECH_DIR]
foreach pair [expr {[llength $sessions] ? [needs TPK_VIEW_CORNERS] : {}}] {
  lassign [split $pair :] corner set
  set folder [file join $work liberty $corner]
  file mkdir $folder
  set list {}
  foreach lib [split [string trim [contents [file join $tech $set.libs]]] "\n"] {
    if {[string match *.gz $lib]} {
      lappend list $lib
      continue
    }
    set text [contents $lib]
    if {[regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]} {
      set copy [file join $folder [file tail $lib]]
      set file [open $copy w]
      puts -nonewline $file $text
      close $file
      lappend list $copy
    } else {
      lappend list $lib
    }
  }
  set file [open [file join $work liberty $corner.libs] w]
  puts $file [join $list "\n"]
  close $file
}

# plain OpenSTA sessions, a few at a time
set arrivals [dict create]
if {[set path [view work/arrivals.txt]] ne ""} {
  foreach line [split [string trim [contents $path]] "\n"] {
    lassign $line mode corner clock count
    dict set arrivals $mode $corner $clock $count
  }
}
set jobs [expr {max(1, [needs TPK_CHECK_JOBS])}]
set running 0
set queue $sessions
set logs {}

proc start {} {
  global queue running jobs views work design arrivals logs
  while {$running < $jobs && [llength $queue]} {
    set queue [lassign $queue session]
    lassign $session corner mode sdc
    set log [file join $work [file tail $sdc].log]
    lappend logs [list [file tail $sdc] $log]
    set ::env(TPK_CHECK_SDC) $sdc
    set ::env(TPK_CHECK_LIBS) [file join $work liberty $corner.libs]
    set ::env(TPK_CHECK_NETLIST) [file join $views $design.v]
    unset -nocomplain ::env(TPK_CHECK_SPEF) ::env(TPK_CHECK_COUNTS)
    if {$mode ne "model"} {
      set ::env(TPK_CHECK_SPEF) [file join $views ${design}_$corner.spef]
      set ::env(TPK_CHECK_COUNTS) [expr {[dict exists $arrivals $mode $corner] ? [dict get $arrivals $mode $corner] : {}}]
    }
    set channel [open |[list sta -no_init -exit -threads 1 [file normalize [info script]] 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $channel [open $log w]]
    incr running
  }
  unset -nocomplain ::env(TPK_CHECK_SDC)
  if {$running == 0} {
    set ::all_done 1
  }
}

proc collect {channel log} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  catch {close $channel}
  incr ::running -1
  start
}

start
if {$running} {
  vwait all_done
}
foreach item $logs {
  lassign $item name log
  set text [expr {[file exists $log] ? [contents $log] : ""}]
  foreach line [regexp -all -inline -line {^(?:ok|FAIL|note)  .*$} $text] {
    puts $line
    if {[string match FAIL* $line]} {
      incr failures
    }
  }
  if {![regexp -line {^views: (all checks passed|\d+ checks? failed)$} $text]} {
    fail "$name: the OpenSTA session stopped before its end, see $log"
  }
}

finish
