# Hand-off views of lytham_tpk from the routed database, one step a session

proc needs {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "views: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file readable $path]} {
    puts stderr "views: cannot read $path"
    exit 1
  }
  return $path
}

proc stop {text} {
  puts stderr "views: $text"
  exit 1
}

proc microns {value} {
  set text [format %.4f [expr {$value / double($::dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

set step [needs TPK_VIEWS_STEP]
set views [needs TPK_VIEWS]
set work [file join $views work]
set design lytham_tpk

if {$step ne "layout"} {
  set corner [needs TPK_VIEWS_CORNER]
  set list [open [readable [needs TPK_LIB_LIST]]]
  foreach lib [split [string trim [read $list]] "\n"] {
    read_liberty [readable [string trim $lib]]
  }
  close $list
}
read_db [readable [needs TPK_ODB]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "layout"} {
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

  # The notch is the placement blockage at the die's north-east corner.
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == $die_x1 && [$box yMax] == $die_y1 && [$box xMin] > $die_x0 && [$box yMin] > $die_y0} {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
  if {$notch eq ""} {
    stop "no placement blockage at the north-east corner of the die, so no notch was found"
  }
  lassign $notch notch_x notch_y

  # routing layers that carry signal wires
  set signal_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict set signal_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set routing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set top [lindex [lsort -integer [lmap name [dict keys $signal_layers] { lsearch -exact $routing $name }]] end]
  if {$top eq ""} {
    stop "the database holds no signal wires"
  }
  set covered [lrange $routing 0 $top]

  # supply straps on the layers above the signal wires
  set straps [dict create]
  set supply_only {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [lsearch -exact $routing [set layer [[$wire getTechLayer] getName]]] > $top} {
          dict lappend straps [$net getName] [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          dict set supply_only $layer 1
        }
      }
    }
  }
  set supply_only [lmap layer $routing { expr {[dict exists $supply_only $layer] ? $layer : [continue]} }]

  # layout facts for the checks
  set file [open [file join $work $design.layout] w]
  puts $file [list die [microns $die_x0] [microns $die_y0] [microns $die_x1] [microns $die_y1]]
  puts $file [list notch [microns $notch_x] [microns $notch_y]]
  puts $file [list covered $covered]
  puts $file [list supply_only $supply_only]
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set layers {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $file [list port [$term getName] [$term getIoType] [$term getSigType] [lsort -unique $layers]]
  }
  dict for {net shapes} $straps {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      puts $file [list strap $net $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
  }

  # netlists with and without the cells that have supply pins only
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lmap term [$master getMTerms] { $term getSigType }]
      if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logic"}]
  }
  puts $file [list cells [dict get $counts logic] [dict get $counts physical] [lsort $physical]]
  close $file
  write_verilog -remove_cells $physical [file join $views $design.v]
  write_verilog -include_pwr_gnd [file join $views ${design}_physical.v]

  # The abstract keeps the writer's pins but replaces its obstructions,
  # which block the notch and every layer up to M9, by the L on the layers
  # up to the top signal layer. The supply straps above go into their pins,
  # so that the cluster can route between them.
  set lef [file join $views $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set pin_shapes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  # The writer's own header line names it and its version, so it gives way
  # to ours, and abstracts of equal layouts are equal to the byte.
  set result [list "# Abstract of lytham_tpk for chip integration, written from the routed database by scripts/views.tcl"]
  set in_obstruction 0
  set pin ""
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
      continue
    }
    if {$in_obstruction} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        lappend result "  OBS"
        foreach layer $covered {
          lappend result "    LAYER $layer ;"
          lappend result "     RECT  [microns $die_x0] [microns $die_y0] [microns $notch_x] [microns $die_y1] ;"
          lappend result "     RECT  [microns $notch_x] [microns $die_y0] [microns $die_x1] [microns $notch_y] ;"
        }
        lappend result "  END"
      }
      continue
    }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin && [dict exists $straps $pin]} {
      set port {}
      foreach layer $supply_only {
        set rects {}
        foreach shape [lsearch -all -inline -index 0 [dict get $straps $pin] $layer] {
          if {![dict exists $pin_shapes [list $pin {*}$shape]]} {
            lassign $shape -> x0 y0 x1 y1
            lappend rects "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
          }
        }
        if {[llength $rects]} {
          lappend port "      LAYER $layer ;" {*}$rects
        }
      }
      if {[llength $port]} {
        lappend result "    PORT" {*}$port "    END"
      }
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
        && $x1 * $dbu > $notch_x && $y1 * $dbu > $notch_y} {
      stop "a pin shape of $pin lies in the notch: [string trim $line]"
    }
    lappend result $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "views: abstract covers [join $covered " "] over the L, notch above x [microns $notch_x] and y [microns $notch_y]; supply straps on [join $supply_only " "]"
  exit 0
}

# The corner's own parasitics, with every net that has a load annotated
read_spef [readable [file join $views ${design}_$corner.spef]]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text "\n"] {
  set name [lindex $line 0]
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [$pin net]
  } elseif {[set port [get_ports -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] loaded nets have no parasitics in ${design}_$corner.spef, such as [lrange $missing 0 4]"
}

# One corner's timing model. Only that corner's Liberty may be loaded here,
# because with several corners every model gets the slow clock-to-output.
if {$step eq "model"} {
  read_sdc [readable [file join $views ${design}_model_$corner.sdc]]
  write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
  exit 0
}

# Mean early and late arrival in ps of the clock's rising edge at its
# registers: {early late count}. Macros, clock gates and dividers are no
# registers of the tree and are left out, as at sign-off.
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
        stop "[get_full_name $pin] has no arrival of [get_name $clock]"
      }
    }
    set early [expr {$early + [lindex $times 0] - $rise}]
    set late [expr {$late + [lindex $times 1] - $rise}]
    incr count
  }
  if {$count == 0} {
    stop "[get_name $clock] reaches no register"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

# A mode's constraints: a first copy with the arrivals at zero holds the
# clocks, case analysis and drivers that the arrivals depend on.
set mode $step
set sdc [readable [needs TPK_SDC]]
source [file join [file dirname [file normalize [info script]]] .. scripts view_sdc.tcl]
set name [file join [file tail [file dirname $sdc]] [file tail $sdc]]
set label [string toupper $corner]
set generated "Generated by make views (scripts/view_sdc.tcl) from $name and the routed database, so edit those rather than this file."
set zero [file join $work ${design}_${mode}_${corner}_zero.sdc]
view_sdc::write $sdc $mode zero [list "$mode at $label with the arrivals at zero"] "arrivals at zero" $zero
read_sdc $zero

set arrivals [dict create]
set file [open [file join $work arrivals.txt] a]
foreach clock [all_clocks] {
  lassign [mean_arrival $clock] early late count
  dict set arrivals [get_name $clock] [list $early $late]
  puts $file [list $mode $corner [get_name $clock] $count [format %.3f $early] [format %.3f $late]]
  puts [format "views: %s at %s, %s reaches %d registers at %.3f ps early and %.3f ps late on average" \
    $mode $label [get_name $clock] $count $early $late]
}
close $file

set note "mean clock arrival at the registers at $label in ps on the routed block with its extracted parasitics, early for minimum and late for maximum port delays"
view_sdc::write $sdc $mode $arrivals \
  [list "Constraints of the routed Lytham-TPK in mode $mode at $label (ps and fF)" $generated] \
  $note [file join $views ${design}_${mode}_${corner}.sdc]
if {$mode eq "func"} {
  view_sdc::write $sdc $mode $arrivals \
    [list "Constraints for the $label timing model of Lytham-TPK (ps and fF). They are mode func without set_driving_cell, since the model would count the driver into every arc." $generated] \
    $note [file join $views ${design}_model_${corner}.sdc] 0
}
