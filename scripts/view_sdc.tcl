# Project constraints resolved into a self-contained SDC for one mode

namespace eval view_sdc {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}
}

# Object queries go out as they are, other arguments as Tcl words.
proc view_sdc::word {text} {
  if {[regexp {^\[(get_|all_)} $text]} {
    return $text
  }
  if {[regexp {^[-+.\w]+$} $text]} {
    return $text
  }
  return [list $text]
}

proc view_sdc::query {name args} {
  set words [list $name]
  foreach arg $args {
    if {[regexp {^[-\w.]+$} $arg]} {
      lappend words $arg
    } else {
      lappend words "\{[join $arg " "]\}"
    }
  }
  return "\[[join $words " "]\]"
}

# A port delay that counts from the clock's arrival gets the late arrival
# for -max and the early one for -min, as OpenSTA takes them from a
# reference pin. It is added to input delays and taken from output delays.
proc view_sdc::record {name args} {
  variable state
  if {$name eq "set_driving_cell" && !$state(driving)} {
    return
  }
  set clock ""
  if {[set at [lsearch -exact $args @arrival]] >= 0} {
    set clock [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    if {"-max" ni $args && "-min" ni $args} {
      record $name @arrival $clock -max {*}$args
      record $name @arrival $clock -min {*}$args
      return
    }
  }
  set flags {-clock_fall -rise -fall -max -min -add_delay -network_latency_included -source_latency_included}
  set words [list $name]
  set positional 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {[string match -* $arg] && ![string is double -strict $arg]} {
      lappend words $arg
      if {$arg ni $flags && $index + 1 < [llength $args]} {
        lappend words [word [lindex $args [incr index]]]
      }
      continue
    }
    if {$clock ne "" && [incr positional] == 1} {
      set sign [expr {$name eq "set_output_delay" ? "-" : "+"}]
      set side [expr {"-max" in $args ? "late" : "early"}]
      lappend words "\[expr \{$arg $sign \$[variable_name $clock $side]\}\]"
    } else {
      lappend words [word $arg]
    }
  }
  if {$clock ne "" && $name ni {set_input_delay set_output_delay}} {
    error "view_sdc: $name takes a clock edge from at_mean_arrival, which only port delays can use"
  }
  emit [join $words " "]
}

proc view_sdc::variable_name {clock side} {
  return ${clock}_$side
}

proc view_sdc::emit {line} {
  variable state
  foreach comment $state(pending) {
    if {$comment eq "" && ([llength $state(lines)] == 0 || [lindex $state(lines) end] eq "")} {
      continue
    }
    lappend state(lines) $comment
  }
  set state(pending) {}
  lappend state(lines) $line
}

# Only the sign-off helper may be sourced. Its place takes the propagated
# clocks and the arrival figures that at_mean_arrival stands for, which are
# filled in once the clocks that ask for them are known.
proc view_sdc::source {path} {
  variable state
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    error "view_sdc: the constraints source $path, which a view can't hold"
  }
  if {!$state(helper)} {
    set state(helper) 1
    emit "set_propagated_clock \[all_clocks\]"
    emit @arrivals
  }
}

proc view_sdc::at_mean_arrival {clock} {
  variable state
  if {!$state(helper)} {
    error "view_sdc: at_mean_arrival before the helper is sourced"
  }
  dict set state(used) $clock [figure $clock]
  return [list -clock $clock @arrival $clock]
}

proc view_sdc::mean_clock_arrival {clock args} {
  lassign [figure $clock] early late
  return [expr {($early + $late) / 2.0}]
}

# {early late} of the clock
proc view_sdc::figure {clock} {
  variable state
  if {$state(arrivals) eq "zero"} {
    return {0.0 0.0}
  }
  if {![dict exists $state(arrivals) $clock]} {
    error "view_sdc: no arrival figure for $clock"
  }
  return [dict get $state(arrivals) $clock]
}

# comment lines, blank lines and whole commands of a script
proc view_sdc::chunks {text} {
  set result {}
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend result $trimmed
        continue
      }
      set command $line
    } else {
      append command "\n" $line
    }
    if {[info complete $command] && ![regexp {\\$} $command]} {
      lappend result $command
      set command ""
    }
  }
  if {$command ne ""} {
    error "view_sdc: the constraints end inside a command: [string range $command 0 60]"
  }
  return $result
}

proc view_sdc::walk {child text} {
  variable state
  foreach chunk [chunks [string trim $text]] {
    if {$chunk eq "" || [string index $chunk 0] eq "#"} {
      lappend state(pending) $chunk
      continue
    }
    if {![regexp {^\s*if\s} $chunk]} {
      $child eval $chunk
      continue
    }

    # if, elseif and else: only the branch of this mode is walked
    set words [lrange $chunk 1 end]
    while {[llength $words]} {
      set words [lassign $words condition]
      if {$condition eq "then"} {
        set words [lassign $words condition]
      }
      if {$condition eq "else"} {
        walk $child [lindex $words 0]
        break
      }
      set words [lassign $words body]
      if {$body eq "then"} {
        set words [lassign $words body]
      }
      if {[$child eval [list expr $condition]]} {
        walk $child $body
        break
      }
      set words [lassign $words keyword]
      if {$keyword eq ""} {
        break
      }
      if {$keyword eq "else"} {
        walk $child [lindex $words 0]
        break
      }
    }
  }
}

# comment lines of at most 76 columns
proc view_sdc::comment {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 76 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# The constraints run in a child interpreter, in which every SDC command
# only records itself and object queries return their own text. Only the
# branches of the mode are walked, and each SDC command keeps the comments
# above it. arrivals maps each clock to its mean {early late} arrival at
# the registers in ps, or is "zero" for a copy that only serves to measure
# them. header holds the paragraphs of the opening comment, and note the
# comment above the figures.
proc view_sdc::write {source mode arrivals header note path {driving 1}} {
  variable state
  variable queries
  array set state [list lines {} pending {} helper 0 arrivals $arrivals used {} driving $driving]

  set child [interp create]
  $child eval [list set ::SIGNOFF_MODE $mode]
  foreach name $queries {
    $child alias $name ::view_sdc::query $name
  }
  foreach name {at_mean_arrival mean_clock_arrival source} {
    $child alias $name ::view_sdc::$name
  }
  $child alias ::view_sdc_record ::view_sdc::record
  $child eval {
    proc unknown {name args} { ::view_sdc_record $name {*}$args }
  }

  set file [open $source]
  set text [read $file]
  close $file

  # the file's own opening comment speaks of every mode and is left out
  set lines [split $text "\n"]
  while {[llength $lines] && [string match #* [string trim [lindex $lines 0]]]} {
    set lines [lrange $lines 1 end]
  }
  walk $child [join $lines "\n"]
  interp delete $child

  set figures [comment $note]
  dict for {clock times} $state(used) {
    foreach side {early late} time $times {
      lappend figures "set [variable_name $clock $side] [format %.3f $time]"
    }
  }
  set at [lsearch -exact $state(lines) @arrivals]
  if {$at < 0} {
    error "view_sdc: $source never sources the helper, so the arrival figures have no place"
  }
  set state(lines) [lreplace $state(lines) $at $at {*}$figures]

  set file [open $path w]
  foreach paragraph $header {
    puts $file [join [comment $paragraph] "\n"]
  }
  puts $file ""
  puts $file [join $state(lines) "\n"]
  close $file
}
