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

proc microns {value} {
  set text [format %.4f $value]
  return [string trimright [string trimright $text 0] .]
}

set step [needs TPK_VIEWS_STEP]
set views [needs TPK_VIEWS]
set design lytham_tpk

if {$step ne "layout"} {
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
  # port list for the checks
  set file [open [file join $views work $design.ports] w]
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    puts $file "[$term getName] [$term getIoType] [$term getSigType]"
  }
  close $file

  # netlist without fill, taps and decaps, which have supply pins only
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lmap term [$master getMTerms] { $term getSigType }]
      if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: netlist leaves out [llength $physical] masters with supply pins only"
  write_verilog -remove_cells $physical [file join $views $design.v]

  # abstract
  set lef [file join $views $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The abstract blocks every used layer over the whole die, the notch too,
  # because our own obstructions fill it. The notch belongs to the neighbour,
  # so its corner is cut out of every obstruction again.
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  if {$notch eq ""} {
    puts stderr "views: no placement blockage at the north-east corner of the die, so no notch was found"
    exit 1
  }
  lassign $notch notch_x notch_y
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set result {}
  set in_obstruction 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 > $notch_x && $y1 > $notch_y} {
      incr cut
      if {$x0 < $notch_x} {
        lappend result "${indent}RECT  [microns $x0] [microns $y0] [microns $notch_x] [microns $y1] ;"
      }
      if {$y0 < $notch_y} {
        lappend result "${indent}RECT  [microns [expr {max($x0, $notch_x)}]] [microns $y0] [microns $x1] [microns $notch_y] ;"
      }
      continue
    }
    if {!$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
        && $x1 > $notch_x && $y1 > $notch_y} {
      puts stderr "views: a pin shape lies in the notch: $line"
      exit 1
    }
    lappend result $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "views: notch above x [microns $notch_x] and y [microns $notch_y] cut out of $cut obstructions"

  extract_parasitics -ext_model_file [readable [needs TPK_RCX_RULES]]
  write_spef [file join $views $design.spef]
  exit 0
}

# One corner's timing model. Only that corner's Liberty may be loaded here,
# because with several corners every model gets the slow clock-to-output.
source [readable [needs TPK_VIEWS_SDC]]
set_propagated_clock [all_clocks]
read_spef [readable [file join $views $design.spef]]
report_parasitic_annotation

write_timing_model -library_name ${design}_$step -cell_name $design [file join $views ${design}_$step.lib]
