# Pins at the places of the integration abstract

# Chip integration holds release 1.1's abstract, so every signal pin goes
# exactly where that abstract has it, on the same layer and with the same
# shape. The pin placer then has no pin left to move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set abstract $::env(TPK_ABSTRACT)
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file

set shapes [dict create]
set pin ""
set use ""
set layer ""
foreach line $lines {
  set words [split [string trim [string map {";" ""} $line]]]
  set words [lsearch -all -inline -not -exact $words {}]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use ""
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne "" && $use eq "SIGNAL"} {
        dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    OBS {
      break
    }
  }
}

set placed 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    error "pins: $name has no place in $abstract"
  }
  set rects [dict get $shapes $name]
  if {[llength $rects] != 1} {
    error "pins: $name has [llength $rects] shapes in $abstract, one expected"
  }
  lassign [lindex $rects 0] layer x0 y0 x1 y1

  # The shape is copied to the database unit, because place_pin rounds
  # odd lengths up by one unit.
  foreach old [$term getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $term]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "pins: $name is on $layer, which the technology does not have"
  }
  odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $shapes]} {
  error "pins: the design has $placed signal ports and $abstract [dict size $shapes]"
}
puts "pins: $placed signal pins placed as in $abstract"
