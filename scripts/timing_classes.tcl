# Setup slack of a placed or routed lytham_tpk DEF by path class and unit
# usage: TPK_DEF=lytham_tpk.def TPK_LEFS=".." TPK_SLOW_LIBS=".." TPK_SDC=constraints/lytham_tpk.sdc
#        TPK_RC=setRC.tcl TPK_REPORT=report.txt [TPK_SPEF=file.spef or a folder with SS.spef]
#        [TPK_CLOCKS=ideal|propagated] [TPK_SLACK_PS=0] openroad -no_init -exit -threads 4 scripts/timing_classes.tcl

set classes {"input port" "macro read" "output port" "into macro" "clock gate enable" "within unit" "across units"}
set shown_paths 5
set started [clock seconds]
set report ""
set failures 0

proc say {text} {
  puts "timing_classes: $text"
  if {$::report ne ""} {
    puts $::report $text
  }
}

proc progress {text} {
  puts "timing_classes: $text"
}

proc stop {text} {
  say "FAIL  $text"
  if {$::report ne ""} {
    say "FAILED in [elapsed] s"
    close $::report
  }
  exit 1
}

proc fail {text} {
  incr ::failures
  say "FAIL  $text"
}

proc needs {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc optional {name default} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    return $default
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file readable $path] || [file isdirectory $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc number {value format} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# first part of an instance name, or top for the block's own cells
proc unit_of {instance} {
  set dot [string first . $instance]
  if {$dot < 0} {
    return top
  }
  string range $instance 0 [expr {$dot - 1}]
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# The stream ports go by their stream, the block output by blk_, and
# blk_ready keeps a group of its own.
proc port_group {port_name} {
  regsub {\[\d+\]$} $port_name {} base
  if {[regexp {^(vtx|tri)_} $base -> stream]} {
    return ${stream}_
  }
  if {$base ne "blk_ready" && [string match blk_* $base]} {
    return blk_
  }
  return $base
}

# inputs

set report_path [needs TPK_REPORT]
if {[catch {open $report_path w} report]} {
  set message $report
  set report ""
  stop "cannot write $report_path: $message"
}

foreach name {TPK_DEF TPK_SDC TPK_LEFS TPK_SLOW_LIBS} {
  foreach path [needs $name] {
    readable $path
  }
}

set clock_mode [optional TPK_CLOCKS ideal]
if {$clock_mode ni {ideal propagated}} {
  stop "TPK_CLOCKS is $clock_mode, not ideal or propagated"
}

set threshold [optional TPK_SLACK_PS 0.0]
if {![finite $threshold]} {
  stop "TPK_SLACK_PS is $threshold, not a number of ps"
}

set spef [optional TPK_SPEF ""]
if {$spef eq ""} {
  set rc_script [readable [needs TPK_RC]]
} else {
  if {[file isdirectory $spef]} {
    set spef [file join $spef SS.spef]
  }
  readable $spef
}

# layout

foreach lib [needs TPK_SLOW_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    stop "the library $lib did not read: $message"
  }
}
foreach lef [needs TPK_LEFS] {
  if {[catch {read_lef $lef} message]} {
    stop "the LEF $lef did not read: $message"
  }
}
set def_path [needs TPK_DEF]
if {[catch {read_def $def_path} message]} {
  stop "the DEF $def_path did not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  stop "the DEF $def_path holds no instances"
}
if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
  stop "the libraries' time unit is [sta::unit_scale time] s, and this report is in ps"
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
progress "read the layout in [elapsed] s"

# parasitics and constraints
# The extracted SPEF is read ahead of the constraints, so that the port
# budgets after the tree count from its clock arrivals. The estimate needs
# the clocks first, so there the budgets' reference register is chosen on
# unestimated wires.

if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "the SPEF $spef did not read: $message"
  }
}

set ::SIGNOFF_MODE func
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc_path [needs TPK_SDC]
if {[catch {source $sdc_path} message]} {
  stop "the SDC $sdc_path did not read: $message"
}
if {![llength [get_clocks -quiet core_clk]]} {
  stop "the SDC $sdc_path defines no core_clk"
}
set period [get_property [get_clocks core_clk] period]
set deep_limit [expr {-0.05 * $period}]
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {$spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "the annotation report of $spef could not be read"
  }
  set nets [llength [$block getNets]]
  if {$unannotated > 0.1 * $nets} {
    stop "the SPEF $spef leaves $unannotated of $nets nets without parasitics"
  }
  set parasitics "parasitics from $spef, $unannotated drivers unannotated"
} else {
  if {[catch {
    source $rc_script
    # The tree is routed on M5, as the flow's clock tree stage assumes.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } message]} {
    stop "placement parasitics could not be estimated: $message"
  }
  set parasitics "placement parasitic estimates from [file tail $rc_script], not extracted"
}
progress "parasitics and constraints in [elapsed] s"

# totals from the timer

set wns [worst_slack -max]
if {![finite $wns]} {
  stop "no setup path is timed, the worst slack is $wns"
}
set tns [total_negative_slack -max]
set violations [sta::endpoint_violation_count max]
progress "timed in [elapsed] s"

# worst setup path into each endpoint
# Everything is read from the path ends before any other timing query,
# which can free them.

set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $paths]} {
  stop "no setup paths found"
}

set masters [dict create]
proc master_of {pin instance} {
  if {![dict exists $::masters $instance]} {
    dict set ::masters $instance [get_property [$pin instance] ref_name]
  }
  dict get $::masters $instance
}

set found [dict create]
set index -1
foreach path $paths {
  incr index
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set slack [get_property $path slack]
  if {[dict exists $found $end_name] && $slack >= [dict get $found $end_name slack]} {
    continue
  }
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]

  if {$start_port} {
    set start_unit [port_group $start_name]
    set start_master ""
  } else {
    set start_instance [instance_of $start_name]
    set start_unit [unit_of $start_instance]
    set start_master [master_of $start $start_instance]
  }
  if {$end_port} {
    set end_unit [port_group $end_name]
    set end_master ""
  } else {
    set end_instance [instance_of $end_name]
    set end_unit [unit_of $end_instance]
    set end_master [master_of $end $end_instance]
  }

  if {$start_port} {
    set class "input port"
  } elseif {$start_master in $macro_masters} {
    set class "macro read"
  } elseif {$end_port} {
    set class "output port"
  } elseif {$end_master in $macro_masters} {
    set class "into macro"
  } elseif {[$path is_gated_clock] || ([string match ICG* $end_master] && [get_property $end lib_pin_name] eq "ENA")} {
    set class "clock gate enable"
  } elseif {$start_unit eq $end_unit} {
    set class "within unit"
  } else {
    set class "across units"
  }
  dict set found $end_name [dict create slack $slack class $class start_unit $start_unit end_unit $end_unit \
    start $start start_name $start_name start_port $start_port end $end index $index]
}
progress "[llength $paths] path ends, [dict size $found] endpoints in [elapsed] s"

# endpoint counts and the rows of the tables
# A class row holds every timed endpoint of the class. A group row holds
# the failing endpoints of one class, start unit and end unit.

set below_zero 0
set deep 0
set failing 0
set own_tns 0.0
set own_wns inf
set rows [dict create]
set groups [dict create]
proc add {table key end_name slack counts} {
  upvar #0 $table rows
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create endpoints 0 worst inf worst_end "" failing 0 sum 0.0 deep 0]
  }
  dict with rows $key {
    incr endpoints
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end_name
    }
    if {$counts} {
      incr failing
      set sum [expr {$sum + $slack}]
    }
    if {$slack < $::deep_limit} {
      incr deep
    }
  }
}
dict for {end_name entry} $found {
  dict with entry {}
  set own_wns [expr {min($own_wns, $slack)}]
  if {$slack < 0} {
    incr below_zero
    set own_tns [expr {$own_tns + $slack}]
  }
  if {$slack < $deep_limit} {
    incr deep
  }
  set counts [expr {$slack < $threshold}]
  incr failing $counts
  add rows [list $class] $end_name $slack $counts
  if {$class eq "input port"} {
    add rows [list $class $start_unit] $end_name $slack $counts
  } elseif {$class eq "output port"} {
    add rows [list $class $end_unit] $end_name $slack $counts
  }
  if {$counts} {
    add groups [list $class $start_unit $end_unit] $end_name $slack 1
  }
}

# stages and wire share of the worst paths in the tables
# A stage is a cell on the path after the launch register. A cell passed
# through two of its outputs, as a full adder's carry and sum, counts once.
# The clock pin of a launching register is the pin before its output on
# the expanded path.

set details [dict create]
foreach table {rows groups} {
  dict for {key row} [set $table] {
    set end_name [dict get $row worst_end]
    if {[dict exists $details $end_name]} {
      continue
    }
    set path [lindex $paths [dict get $found $end_name index]]
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set is_port [get_property $pin is_port]
      set name [get_full_name $pin]
      lappend points [list $is_port [get_property $pin direction] [expr {$is_port ? "" : [instance_of $name]}] \
        [get_property $point arrival]]
    }
    set clock_pin ""
    set start_tag ""
    if {![dict get $found $end_name start_port]} {
      set pins [[$path path] pins]
      set at [lsearch -exact [lmap pin $pins {get_full_name $pin}] [dict get $found $end_name start_name]]
      if {$at >= 0 && $at + 1 < [llength $pins]} {
        set clock_pin [lindex $pins [expr {$at + 1}]]
      }
      set start_tag [[[$path path] start_path] tag]
    }
    dict set details $end_name [dict create points $points clock_pin $clock_pin start_tag $start_tag \
      latency [sta::time_sta_ui [$path source_clk_latency]]]
  }
}
set paths {}

# The launch of a register path is its clock edge with the ideal latency,
# or with propagated clocks the clock's arrival at the register's clock
# pin. An ideal clock's arrival at that pin holds the clock port's driving
# cell, which the launch leaves out. A launch in a later period, as between
# clocks, is found from the output's arrival. A port path counts from the
# port, after its input delay and driving cell.
proc clock_arrival {pin clock_name clock_edge} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set iterator [$vertex path_iterator $transition max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> name edge]
          && $name eq $clock_name && $edge eq $clock_edge} {
        set at [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || $at > $found} {
          set found $at
        }
      }
    }
    $iterator finish
  }
  return $found
}

proc launch_of {end_name first} {
  set entry [dict get $::details $end_name]
  if {[dict get $::found $end_name start_port]} {
    return $first
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [dict get $entry start_tag] -> clock_name clock_edge]} {
    return ""
  }
  set clock [lindex [get_clocks -quiet $clock_name] 0]
  if {$clock eq ""} {
    return ""
  }
  if {[$clock is_propagated]} {
    if {[dict get $entry clock_pin] eq ""} {
      return ""
    }
    set launch [clock_arrival [dict get $entry clock_pin] $clock_name $clock_edge]
    if {$launch eq ""} {
      return ""
    }
  } else {
    set waveform [$clock waveform]
    set launch [expr {[sta::time_sta_ui [lindex $waveform [expr {$clock_edge eq "^" ? 0 : 1}]]] \
      + [dict get $entry latency]}]
  }
  set period [get_property $clock period]
  expr {$launch + floor(($first - $launch) / $period) * $period}
}

set unshared [dict create]
proc path_shape {end_name} {
  set points [dict get $::details $end_name points]
  set first [lindex $points 0 3]
  set launch [launch_of $end_name $first]
  set stages 0
  set driver ""
  set wire 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    lassign $point is_port direction instance at
    if {!$is_port && $direction eq "output"} {
      if {$instance ne $driver} {
        incr stages
        set driver $instance
      }
    } else {
      set wire [expr {$wire + $at - $previous}]
    }
    set previous $at
  }
  set share ""
  if {$launch eq ""} {
    dict set ::unshared $end_name 1
  } elseif {$previous > $launch} {
    set share [expr {100.0 * $wire / ($previous - $launch)}]
  }
  list $stages $share
}

# The timer's own totals must agree with the endpoints found.

if {$below_zero != $violations} {
  fail "the timer counts $violations failing endpoints, the paths found $below_zero"
}
if {abs($own_tns - $tns) > 0.05 + 1e-6 * abs($tns)} {
  fail [format "the timer's TNS is %.3f ps, the paths found sum to %.3f ps" $tns $own_tns]
}
if {abs($own_wns - $wns) > 0.001} {
  fail [format "the timer's worst slack is %.3f ps, the paths found give %.3f ps" $wns $own_wns]
}

# report

say "Setup timing by path class of [file normalize $def_path]"
say "SS libraries in function mode, $clock_mode clocks, [file normalize $sdc_path]"
say "with $parasitics"
say ""
say "Summary (ps)"
say [format "  %-40s %10.1f" WNS $wns]
say [format "  %-40s %10.1f" TNS $tns]
say [format "  %-40s %10d" "timed endpoints" [dict size $found]]
say [format "  %-40s %10d" "failing endpoints (slack below [format %.1f $threshold])" $failing]
say [format "  %-40s %10d" "endpoints below [format %.1f $deep_limit] (5% of [format %g $period])" $deep]
say [format "  %-40s %10d" "endpoints below 0" $below_zero]
say ""

say "Endpoints by the class of their worst path (ps)"
say "Failing means slack below [format %.1f $threshold] ps. Stages are the cells of the class's worst path after its"
say "launch register, and wire is the share of its data-path delay spent on nets. Sum adds up the failing"
say "endpoints' slack, which with failing below 0 is the class's part of the TNS. A path from a port counts from"
say "the port pin, after its input delay. Port groups follow their class."
say [format "%-20s %9s %8s %6s %6s %8s %8s %10s %8s" class endpoints worst stages wire failing mean sum \
  [format "< %.1f" $deep_limit]]
set ranked {}
foreach class $classes {
  foreach key [concat [list [list $class]] [lsort [lmap key [dict keys $rows] {
    if {[llength $key] < 2 || [lindex $key 0] ne $class} continue
    set key
  }]]] {
    if {![dict exists $rows $key]} {
      say [format "%-20s %9d %8s %6s %6s %8d %8s %10s %8d" $class 0 - - - 0 - - 0]
      continue
    }
    set row [dict get $rows $key]
    lassign [path_shape [dict get $row worst_end]] stages share
    set label [expr {[llength $key] > 1 ? "  [lindex $key 1]" : $class}]
    set failed [dict get $row failing]
    say [format "%-20s %9d %8.1f %6d %6s %8d %8s %10s %8d" $label [dict get $row endpoints] [dict get $row worst] \
      $stages [number $share %.1f%%] $failed [number [expr {$failed ? [dict get $row sum] / $failed : ""}] %.1f] \
      [number [expr {$failed ? [dict get $row sum] : ""}] %.1f] [dict get $row deep]]
    if {[llength $key] == 1} {
      lappend ranked [list $class [dict get $row worst] [dict get $row worst_end]]
    }
  }
}
say ""

say "Failing endpoints by class, start unit and end unit (ps)"
if {![dict size $groups]} {
  say "No endpoint has setup slack below [format %.1f $threshold] ps."
} else {
  say "A port path gives its port group in place of the unit."
  say [format "%3s %-18s %-16s %-16s %9s %8s %8s %6s %6s" "" class start end endpoints worst mean stages wire]
  set order [lsort -real -index 1 [lmap {key row} $groups {list $key [dict get $row worst]}]]
  set number 0
  foreach entry $order {
    set key [lindex $entry 0]
    set row [dict get $groups $key]
    lassign $key class start_unit end_unit
    lassign [path_shape [dict get $row worst_end]] stages share
    incr number
    say [format "%3d %-18s %-16s %-16s %9d %8.1f %8.1f %6d %6s" $number $class $start_unit $end_unit \
      [dict get $row endpoints] [dict get $row worst] [expr {[dict get $row sum] / [dict get $row endpoints]}] \
      $stages [number $share %.1f%%]]
  }
  say ""
  say "Worst path of each group, start and end pin"
  set number 0
  foreach entry $order {
    set end_name [dict get $groups [lindex $entry 0] worst_end]
    incr number
    say [format "%3d %s -> %s" $number [dict get $found $end_name start_name] $end_name]
  }
}
if {[dict size $unshared]} {
  say "No launch clock arrival was found for [dict size $unshared] of these worst paths, which have no wire share."
}
say ""

# worst path of the worst classes in full
# A register path is asked for from the register's clock pin through the
# output that starts it, so that the report shows the path in the tables.

set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$shown_paths - 1}]]
say "Worst path of the [llength $ranked] classes with the least slack"
foreach entry $ranked {
  lassign $entry class slack end_name
  set entry [dict get $found $end_name]
  if {[dict get $entry start_port]} {
    set from [list -from [dict get $entry start]]
  } elseif {[dict get $details $end_name clock_pin] ne ""} {
    set from [list -from [dict get $details $end_name clock_pin] -through [dict get $entry start]]
  } else {
    fail "$class: no clock pin found ahead of [dict get $entry start_name]"
    continue
  }
  # The report runs in a scope of its own, so the command carries its values.
  set command [list report_checks -path_delay max {*}$from -to [dict get $entry end] -format full_clock \
    -fields {fanout capacitance slew input_pins} -digits 1]
  set message [with_output_to_variable text $command]
  if {[string first "Startpoint:" $text] < 0} {
    fail "$class: the timer reported no path from [dict get $entry start_name] to $end_name: $message"
    continue
  }
  say [format "%s, slack %.1f ps" $class $slack]
  puts $report [string trimright $text]
  puts $report ""
}

if {$failures} {
  stop "$failures faults"
}
say "finished in [elapsed] s"
close $report
exit 0
