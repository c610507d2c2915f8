# Threshold flavours, utilization and clock tree of a routed lytham_tpk DEF
# usage: TPK_DEF=final.def TPK_LEFS=".." TPK_OUTLINE=flow/outline.mk TPK_SDC=constraints/lytham_tpk.sdc
#        TPK_SLOW_LIBS=".." TPK_FAST_LIBS=".." TPK_RC=setRC.tcl TPK_REPORT=report.txt
#        [TPK_SPEF=file.spef or a folder with SS.spef and FF.spef] openroad -no_init -exit scripts/layout_report.tcl

set corners {slow fast}
set clocks {core_clk ring_clk}
# file names of the corners in sign-off's parasitics folder
set spef_names {slow SS.spef fast FF.spef}

proc stop {text} {
  puts "layout_report: FAIL  $text"
  exit 1
}

proc needs {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc read_layout {} {
  foreach lef [needs TPK_LEFS] {
    read_lef [readable $lef]
  }
  read_def [readable [needs TPK_DEF]]
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc cell_kind {master_name} {
  switch -glob -- $master_name {
    FILLER* { return filler }
    DECAP* { return decap }
    TAPCELL* { return tap }
  }
  return logic
}

proc flavour {master_name} {
  switch -glob -- $master_name {
    *_ASAP7_75t_R { return RVT }
    *_ASAP7_75t_L { return LVT }
    *_ASAP7_75t_SL { return SLVT }
  }
  return ""
}

proc tree_kind {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inverter
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  return ""
}

# clock tree below a port
#
# Returns {counts sinks tree drivers}: tree cells by kind, each load pin that
# is not a tree cell's clock input with the parity of inverters before it,
# the tree cells' names and the pins that drive the tree's nets.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port drives nothing"
  }
  set counts [dict create buffer 0 inverter 0 gate 0]
  set drivers [list $port]
  set sinks [dict create]
  set tree [dict create]
  set seen [dict create]
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [tree_kind [[$inst getMaster] getName]]
      if {$kind eq "" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
        dict set sinks $iterm $parity
        continue
      }
      dict incr counts $kind
      dict set tree [$inst getName] $kind
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend drivers "[$inst getName]/[[$out getMTerm] getName]"
          lappend queue [list [$out getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  list $counts $sinks $tree $drivers
}

# clock tree at one corner, in a session of its own

if {[info exists ::env(TPK_CLOCK_CORNER)]} {
  set corner $::env(TPK_CLOCK_CORNER)
  set started [clock seconds]
  set lines {}
  proc say {text} {
    lappend ::lines $text
  }
  proc fail {text} {
    incr ::failures
    lappend ::lines "FAIL  $text"
  }
  set failures 0

  set libs [needs TPK_[string toupper $corner]_LIBS]
  foreach lib $libs {
    read_liberty [readable $lib]
  }
  read_layout

  # function mode, with no port budgets from the tree
  set ::env(SIGNOFF_MODE) func
  source [readable [needs TPK_SDC]]

  # parasitics
  # The clocks are propagated ahead of the estimate, which otherwise put the
  # register arrivals some 40% early on this tree.
  set_propagated_clock [all_clocks]
  set bare [dict create]
  set unannotated 0
  if {[info exists ::env(TPK_SPEF)] && [string trim $::env(TPK_SPEF)] ne ""} {
    set spef [string trim $::env(TPK_SPEF)]
    if {[file isdirectory $spef]} {
      set spef [file join $spef [dict get $spef_names $corner]]
    }
    read_spef [readable $spef]
    set parasitics "parasitics from $spef"
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "parasitics: the annotation report of $spef could not be read"
    }
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name ne "" && ![string match "Found *" $name]} {
        dict set bare $name 1
      }
    }
  } else {
    source [readable [needs TPK_RC]]
    # The tree is routed on M5, as the flow's clock tree stage assumes.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement parasitic estimates, not extracted"
  }

  say "Clock tree at the $corner corner in function mode, $parasitics (ps)"
  say [format "%-9s %9s %8s %8s %8s %7s %8s %8s %8s %7s %9s %5s" \
    clock registers min mean max skew capture capture paths buffers inverters gates]
  say [format "%-9s %9s %8s %8s %8s %7s %8s %8s %8s %7s %9s %5s" \
    "" "" "" "" "" "" later earlier "" "" "" ""]
  set macro_rows {}

  foreach clock_name $clocks {
    if {[catch {
      lassign [walk_tree $clock_name] counts sinks tree drivers
      set missing {}
      foreach driver $drivers {
        if {[dict exists $bare $driver]} {
          lappend missing $driver
        }
      }
      if {[llength $missing]} {
        error "[llength $missing] tree nets have no parasitics, such as the one driven by [lindex $missing 0]"
      }
      set period [get_property [get_clocks $clock_name] period]

      # Each arrival is of the source's rising edge, midway between the
      # early and late arrival, so that the SDC's derates of 5% cancel.
      set timed [dict create]
      foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        dict set timed [sta::sta_to_db_pin $pin] $pin
      }
      set arrivals [dict create]
      set macros [dict create]
      set others 0
      set odd 0
      dict for {iterm parity} $sinks {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $timed $iterm]} {
          set pin [dict get $timed $iterm]
          dict unset timed $iterm
        } else {
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[llength $pin] != 1} {
            error "the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
        set edge [expr {$parity ? "fall" : "rise"}]
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2.0}]
        if {$arrival < 0 || $arrival >= $period} {
          error "arrival $arrival at [get_full_name $pin] is outside the first period"
        }
        if {[$master isBlock]} {
          dict set macros [get_full_name [$pin instance]] $arrival
        } elseif {[get_property $pin is_register_clock]} {
          set master_name [$master getName]
          if {![regexp {^(SDFH|DFFH|ASYNC_DFFH|DFFASRHQN)} $master_name]} {
            error "[get_full_name $pin] is on $master_name, whose active edge is not known here"
          }
          dict set arrivals [get_full_name [$pin instance]] $arrival
          incr odd $parity
        } else {
          incr others
        }
      }
      if {![dict size $arrivals]} {
        error "no register reached through the tree"
      }

      # Registers that the timer clocks must all lie on the walked tree.
      set missed {}
      dict for {iterm pin} $timed {
        if {![dict exists $tree [[$iterm getInst] getName]]} {
          lappend missed [get_full_name $pin]
        }
      }
      if {[llength $missed]} {
        error "[llength $missed] registers of the timer are off the walked tree, such as [lindex $missed 0]"
      }

      set values [dict values $arrivals]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

      # launch and capture pairs on the worst setup and hold path into
      # each register of this clock
      set later 0.0
      set earlier 0.0
      set pairs 0
      foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $clock_name] -to [get_clocks $clock_name] \
          -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
          set launch [get_full_name [[get_property $end startpoint] instance]]
          set capture [get_full_name [[get_property $end endpoint] instance]]
          if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
            continue
          }
          incr pairs
          set difference [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
          set later [expr {max($later, $difference)}]
          set earlier [expr {max($earlier, -$difference)}]
        }
      }

      say [format "%-9s %9d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %8d %7d %9d %5d" \
        $clock_name [dict size $arrivals] $low $mean $high [expr {$high - $low}] $later $earlier $pairs \
        [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate]]
      if {$odd} {
        say "          $odd registers of $clock_name see the clock inverted"
      }
      if {$others} {
        say "          $others other loads hang on the $clock_name tree"
      }
      foreach name [lsort [dict keys $macros]] {
        set arrival [dict get $macros $name]
        lappend macro_rows [format "%-44s %-9s %8.1f %+8.1f" $name $clock_name $arrival [expr {$arrival - $mean}]]
      }
    } message]} {
      fail "clock $clock_name at $corner: $message"
    }
  }

  if {$unannotated && !$failures} {
    say "Note that $unannotated drivers in the SPEF have no parasitics, none of them on a clock tree."
  }
  say ""
  say "Macro clock pins at the $corner corner against the mean arrival at the registers (ps)"
  say [format "%-44s %-9s %8s %8s" macro clock arrival "to mean"]
  if {[llength $macro_rows]} {
    foreach row $macro_rows {
      say $row
    }
  } else {
    say "none"
  }

  set handle [open [needs TPK_CLOCK_OUT] w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "layout_report: $corner corner in [expr {[clock seconds] - $started}] s"
  exit [expr {$failures ? 1 : 0}]
}

# the report, with a clock session for each corner

set started [clock seconds]
set report_path [needs TPK_REPORT]
set outline_path [readable [needs TPK_OUTLINE]]
foreach name {TPK_SDC TPK_SLOW_LIBS TPK_FAST_LIBS} {
  foreach path [needs $name] {
    readable $path
  }
}
if {![info exists ::env(TPK_SPEF)] || [string trim $::env(TPK_SPEF)] eq ""} {
  readable [needs TPK_RC]
} elseif {[file isdirectory $::env(TPK_SPEF)]} {
  foreach corner $corners {
    readable [file join $::env(TPK_SPEF) [dict get $spef_names $corner]]
  }
} else {
  readable [string trim $::env(TPK_SPEF)]
}
set report [open $report_path w]
set failures 0
proc say {text} {
  puts "layout_report: $text"
  puts $::report $text
}
proc fail {text} {
  incr ::failures
  say "FAIL  $text"
}

say "Layout report of [file normalize $::env(TPK_DEF)]"
say ""

if {[catch read_layout message]} {
  # The DEF does not read when it names SLVT cells that the LEFs lack, so
  # those are looked up in its text.
  set handle [open $::env(TPK_DEF)]
  set slvt {}
  while {[gets $handle line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+\S+\s+(\S+_ASAP7_75t_SL)\s} $line -> master] && $master ni $slvt} {
      lappend slvt $master
    }
  }
  close $handle
  if {[llength $slvt]} {
    fail "vt: the DEF places SLVT cells ([join [lrange $slvt 0 4] {, }])"
  }
  fail "the DEF could not be read: $message"
  say FAILED
  close $report
  exit 1
}
set block [ord::get_db_block]

# threshold flavours
set counts [dict create]
set areas [dict create]
set master_area [dict create]
set macro_count 0
set unknown {}
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set name [$master getName]
  if {![dict exists $master_area $name]} {
    dict set master_area $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set vt [flavour $name]
  if {$vt eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  if {$vt eq "SLVT"} {
    lappend slvt "[$inst getName] ($name)"
  }
  set key "[cell_kind $name] $vt"
  dict incr counts $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + [dict get $master_area $name]}]
}
proc count_of {kind vt} {
  expr {[dict exists $::counts "$kind $vt"] ? [dict get $::counts "$kind $vt"] : 0}
}
proc area_of {kind vt} {
  expr {[dict exists $::areas "$kind $vt"] ? [dict get $::areas "$kind $vt"] : 0.0}
}

say "Standard cells by threshold flavour (count, um2)"
say [format "%-7s %8s %10s %8s %10s %8s %10s" "" RVT "" LVT "" SLVT ""]
foreach kind {logic tap decap filler} {
  set row [format %-7s $kind]
  foreach vt {RVT LVT SLVT} {
    append row [format " %8d %10.1f" [count_of $kind $vt] [area_of $kind $vt]]
  }
  say $row
}
set logic_area [expr {[area_of logic RVT] + [area_of logic LVT] + [area_of logic SLVT]}]
if {$logic_area > 0} {
  say [format "LVT holds %.1f%% of the logic area." [expr {100 * [area_of logic LVT] / $logic_area}]]
}
if {[llength $unknown]} {
  fail "vt: [llength $unknown] standard cells of no known flavour, such as [lindex $unknown 0]"
}
if {[llength $slvt]} {
  fail "vt: SLVT in [llength $slvt] [expr {[llength $slvt] == 1 ? "instance" : "instances"}], such as [join [lrange $slvt 0 2] {, }]"
} else {
  say "pass  vt: no SLVT instance"
}
say ""

# utilization of the L after macros and halos, as at placement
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
if {[catch {
  set outline [read_settings $outline_path]
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set notch_x [dict get $outline TPK_NOTCH_X]
  set notch_y [dict get $outline TPK_NOTCH_Y]
  set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + ([um [$box getDX]] + 4) * ([um [$box getDY]] + 4)}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  if {$row_area <= 0 || $macro_count == 0} {
    error "no rows or no macros in the DEF"
  }
  set tap_area [expr {[area_of tap RVT] + [area_of tap LVT] + [area_of tap SLVT]}]
  set free_area [expr {$l_area - $macro_area}]
  say "Utilization, fillers and decaps left out (um2)"
  say [format "%-20s %10s %8s %14s" cells area rows "L less macros"]
  foreach {label area} [list "logic and taps" [expr {$logic_area + $tap_area}] "logic alone" $logic_area] {
    say [format "%-20s %10.1f %7.1f%% %13.1f%%" $label $area [expr {100 * $area / $row_area}] [expr {100 * $area / $free_area}]]
  }
  say [format "The rows hold %.1f um2, the L less macros and 2 um halos %.1f um2." $row_area $free_area]
  set routed_share [expr {100 * ($logic_area + $tap_area) / $free_area}]
  say [format "Logic and taps fill %.1f%% of the L less macros and halos, against the outline's 62%% (%+.1f points)." \
    $routed_share [expr {$routed_share - 62.0}]]
} message]} {
  fail "utilization: $message"
}
set physical 0
foreach kind {tap decap filler} {
  foreach vt {RVT LVT SLVT} {
    incr physical [count_of $kind $vt]
  }
}
set total [llength [$block getInsts]]
say [format "Instances: %d in all, %d without fillers, taps and decaps (%d macros among them)." \
  $total [expr {$total - $physical}] $macro_count]
say ""

# clock tree, one session a corner, both corners side by side
set openroad [auto_execok openroad]
if {$openroad eq ""} {
  fail "clock: openroad is not on the PATH"
  set corners {}
}
set runs {}
set stem [file rootname $report_path]
foreach corner $corners {
  set ::env(TPK_CLOCK_CORNER) $corner
  set ::env(TPK_CLOCK_OUT) $stem.clock_$corner.txt
  file delete $::env(TPK_CLOCK_OUT)
  set log $stem.clock_$corner.log
  lappend runs $corner $log [open "|$openroad -no_init -exit -threads 1 [list [file normalize [info script]]] >& [list $log]" w]
}
unset -nocomplain ::env(TPK_CLOCK_CORNER) ::env(TPK_CLOCK_OUT)
foreach {corner log channel} $runs {
  set broken [catch {close $channel}]
  set part $stem.clock_$corner.txt
  set written [file readable $part]
  if {$written} {
    set handle [open $part]
    foreach line [split [string trimright [read $handle]] "\n"] {
      if {[string match "FAIL  *" $line]} {
        incr failures
      }
      say $line
    }
    close $handle
    file delete $part
  }
  if {$broken && !$written} {
    set handle [open $log]
    set tail [lrange [split [string trimright [read $handle]] "\n"] end-2 end]
    close $handle
    fail "clock at $corner: the session stopped, see $log: [join $tail { / }]"
  }
  say ""
}

if {$failures} {
  say "FAILED, $failures faults, in [expr {[clock seconds] - $started}] s"
  close $report
  exit 1
}
say "PASSED in [expr {[clock seconds] - $started}] s"
close $report
exit 0
