# Hold cells, macro clock lead and setup paths of a routed lytham_tpk DEF
# usage: TPK_DEF=final.def TPK_LEFS=".." TPK_SDC=constraints/lytham_tpk.sdc
#        TPK_SLOW_LIBS=".." TPK_FAST_LIBS=".." TPK_SPEF=folder TPK_REPORT=report.txt
#        openroad -no_init -exit -threads 1 scripts/closure_report.tcl
# TPK_SPEF is a sign-off parasitics folder with SS.spef and FF.spef, or one
# SPEF for both corners.

set corners {slow fast}
set spef_names {slow SS.spef fast FF.spef}
set corner_names {slow SS fast FF}
set setup_endpoints 200
set top_groups 8

proc stop {text} {
  puts "closure_report: FAIL  $text"
  exit 1
}

proc needs {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file readable $path] || [file isdirectory $path]} {
    stop "cannot read $path"
  }
  return $path
}

# The timer gives INF where nothing arrives.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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

proc port_base {port_name} {
  regsub {\[\d+\]$} $port_name {} base
  return $base
}

# One corner in a session of its own. The slow session measures the macro
# clock lead and the setup paths, the fast one the hold cells and the lead.

if {[info exists ::env(TPK_CLOSURE_CORNER)]} {
  set corner $::env(TPK_CLOSURE_CORNER)
  if {$corner ni $corners} {
    stop "TPK_CLOSURE_CORNER is $corner, not one of $corners"
  }
  set out_path [needs TPK_CLOSURE_OUT]
  set started [clock seconds]
  set result [dict create corner [dict get $corner_names $corner] failures {} notes {}]
  proc note {text} {
    dict lappend ::result notes $text
  }
  proc fail {text} {
    dict lappend ::result failures $text
  }
  proc finish {} {
    dict set ::result seconds [expr {[clock seconds] - $::started}]
    set handle [open $::out_path w]
    puts $handle $::result
    close $handle
    exit [expr {[llength [dict get $::result failures]] ? 1 : 0}]
  }

  # layout and parasitics
  # The SPEF is read ahead of the constraints, so that the port budgets'
  # reference register is chosen on the extracted tree.
  foreach lib [needs TPK_[string toupper $corner]_LIBS] {
    read_liberty [readable $lib]
  }
  foreach lef [needs TPK_LEFS] {
    read_lef [readable $lef]
  }
  read_def [readable [needs TPK_DEF]]
  set block [ord::get_db_block]
  set spef [needs TPK_SPEF]
  if {[file isdirectory $spef]} {
    set spef [file join $spef [dict get $spef_names $corner]]
  }
  read_spef [readable $spef]
  dict set result parasitics $spef

  # constraints, with budgets from the built tree
  # Function mode serves hold too, since the timer checks the scan inputs'
  # hold there. In shift mode it loses the rising clock behind every clock
  # gate, and with it most registers' paths.
  set mode func
  dict set result mode $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source [readable [needs TPK_SDC]]
  set_propagated_clock [all_clocks]

  with_output_to_variable annotation {report_parasitic_annotation}
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    note "$unannotated drivers have no parasitics in [file tail $spef]."
  } else {
    fail "parasitics: the annotation report of $spef could not be read"
  }

  # clock arrivals
  # Each arrival is midway between the early and the late rising edge, so
  # that the derates cancel, as in the layout report.
  set macros [dict create]
  set arrival [dict create]
  set early_arrival [dict create]
  set late_arrival [dict create]
  set register_arrivals [dict create]
  if {[catch {
    foreach pin [all_registers -clock_pins] {
      set instance [$pin instance]
      set name [get_full_name $instance]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] has the clocks {$clocks}"
      }
      set clock_name [lindex $clocks 0]
      set at [expr {($early + $late) / 2.0}]
      dict set arrival $name $at
      dict set early_arrival $name $early
      dict set late_arrival $name $late
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        dict set macros $name $instance
      } else {
        dict lappend register_arrivals $clock_name $at
      }
    }
    if {![dict size $macros]} {
      error "no macro among the clocked instances"
    }
  } message]} {
    fail "clock arrivals: $message"
    finish
  }
  set clock_mean [dict map {clock_name values} $register_arrivals {mean $values}]
  dict set result clock_mean $clock_mean

  # A clock gate's enable is captured at the gate's clock input, which
  # all_registers leaves out.
  proc gate_arrivals {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
          error "no rising clock arrival at [get_full_name $pin]"
        }
        return [list $early $late]
      }
    }
    error "no clock input on [get_full_name $instance]"
  }

  # macro clock lead
  if {[catch {
    set rows {}
    foreach name [lsort [dict keys $macros]] {
      set instance [dict get $macros $name]
      set inputs {}
      set outputs {}
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
          continue
        }
        switch [get_property $pin direction] {
          input { lappend inputs $pin }
          output { lappend outputs $pin }
        }
      }
      if {![llength $inputs] || ![llength $outputs]} {
        error "$name has no data pins"
      }
      set drivers [dict create]
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set driver [get_full_name [$start instance]]
        if {[get_property $start is_register_clock] && ![dict exists $macros $driver]} {
          dict set drivers $driver [dict get $arrival $driver]
        }
      }
      set loads [dict create]
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          continue
        }
        set load [get_full_name [$end instance]]
        if {[dict exists $arrival $load] && ![dict exists $macros $load]} {
          dict set loads $load [dict get $arrival $load]
        }
      }
      if {![dict size $drivers] || ![dict size $loads]} {
        error "$name has [dict size $drivers] driving and [dict size $loads] loading registers"
      }
      lappend rows [list $name [dict get $arrival $name] \
        [dict size $drivers] [mean [dict values $drivers]] [dict size $loads] [mean [dict values $loads]]]
    }
    dict set result macros $rows
  } message]} {
    fail "macro clock lead: $message"
  }

  # hold cells and the endpoints they feed
  if {$corner eq "fast" && [catch {
    set holds [dict create]
    set hold_masters [dict create]
    set hb_cells 0
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match HB* [$master getName]]} {
        incr hb_cells
      }
      if {[regexp {^hold\d+$} [$inst getName]]} {
        dict set holds [$inst getName] [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
        dict incr hold_masters [$master getName]
      }
    }
    if {![dict size $holds]} {
      error "no instance named hold<N>, so the hold buffers' naming has changed"
    }
    dict set result hold_masters $hold_masters
    dict set result hb_cells $hb_cells

    # chains of hold cells, by the hold cells on each one's output net
    set next [dict create]
    set driven [dict create]
    dict for {name area} $holds {
      set loads {}
      foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $holds $load]} {
          lappend loads $load
          dict set driven $load 1
        }
      }
      dict set next $name $loads
    }
    proc chain_length {name} {
      set longest 0
      foreach load [dict get $::next $name] {
        set longest [expr {max($longest, [chain_length $load])}]
      }
      expr {$longest + 1}
    }
    set heads [lmap name [dict keys $holds] {
      if {[dict exists $driven $name]} continue
      set name
    }]
    dict set result hold_chains [llength $heads]
    dict set result hold_longest [tcl::mathfunc::max {*}[lmap name $heads {chain_length $name}]]

    set feeds [dict create]
    set ends [dict create]
    dict for {name area} $holds {
      set names {}
      foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
        set pin_name [get_full_name $pin]
        lappend names $pin_name
        if {[dict exists $ends $pin_name]} {
          continue
        }
        set instance [instance_of $pin_name]
        if {[get_property $pin is_port]} {
          set class "output ports"
        } elseif {[get_property $pin direction] eq "output"} {
          set class "unloaded outputs"
        } elseif {[dict exists $macros $instance]} {
          set class "macro $instance"
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
          set class "scan inputs"
        } elseif {[get_property $pin lib_pin_name] eq "SE"} {
          set class "scan enables"
        } else {
          set class "data [unit_of $instance]"
        }
        dict set ends $pin_name [list $pin $class]
      }
      dict set feeds $name $names
    }

    # worst hold path into each endpoint
    # The path ends are read out before any other timing query, which can
    # free them.
    set paths [find_timing_paths -to [lmap entry [dict values $ends] {lindex $entry 0}] \
      -path_delay min -endpoint_path_count 1 -group_path_count 10000000]
    set worst [dict create]
    set buffers [dict create]
    foreach path $paths {
      set end_name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $worst $end_name] && $slack >= [dict get $worst $end_name slack]} {
        continue
      }
      set start [get_property $path startpoint]
      dict set worst $end_name [dict create slack $slack start [get_full_name $start] \
        start_port [get_property $start is_port] launch_clock [get_name [get_property $path startpoint_clock]] \
        capture_clock [get_name [get_property $path endpoint_clock]]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [$pin instance]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![dict exists $holds $cell_name] && [regexp {^(BUF|HB)} $master]} {
          dict set buffers $cell_name $master
        }
      }
    }
    set paths {}

    # Other buffers on those paths, such as the port buffers, are counted
    # by the stem of their names.
    set others [dict create]
    dict for {cell_name master_name} $buffers {
      set master [[ord::get_db] findMaster $master_name]
      regsub {_?\d+$} $cell_name {} stem
      dict update others $stem entry {
        dict incr entry count
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) \
          + [$master getWidth] / $microns * [$master getHeight] / $microns}]
      }
    }
    dict set result hold_buffers $others

    # skew on each worst path
    foreach end_name [dict keys $worst] {
      set entry [dict get $worst $end_name]
      set start [dict get $entry start]
      set skew ""
      if {[dict get $entry launch_clock] eq [dict get $entry capture_clock]} {
        if {[dict get $entry start_port]} {
          set launch [dict get $clock_mean [dict get $entry launch_clock]]
        } elseif {[dict exists $arrival [instance_of $start]]} {
          set launch [dict get $arrival [instance_of $start]]
        } else {
          error "no clock arrival at $start, which starts the hold path into $end_name"
        }
        set capture_instance [instance_of $end_name]
        if {$capture_instance eq ""} {
          set capture [dict get $clock_mean [dict get $entry capture_clock]]
        } elseif {[dict exists $arrival $capture_instance]} {
          set capture [dict get $arrival $capture_instance]
        } else {
          set capture [tcl::mathop::+ {*}[gate_arrivals [[lindex [dict get $ends $end_name] 0] instance]]]
          set capture [expr {$capture / 2.0}]
        }
        set skew [expr {$capture - $launch}]
      }
      dict set worst $end_name skew $skew
    }

    # A hold cell that feeds several classes joins the class of its
    # endpoint with the least hold slack.
    set classes [dict create]
    set mixed 0
    dict for {name area} $holds {
      set names [dict get $feeds $name]
      if {![llength $names]} {
        set class "no endpoint"
      } else {
        set kinds [lsort -unique [lmap end_name $names {lindex [dict get $ends $end_name] 1}]]
        set class [lindex $kinds 0]
        if {[llength $kinds] > 1} {
          incr mixed
          set least inf
          foreach end_name $names {
            if {[dict exists $worst $end_name] && [dict get $worst $end_name slack] < $least} {
              set least [dict get $worst $end_name slack]
              set class [lindex [dict get $ends $end_name] 1]
            }
          }
        }
      }
      dict update classes $class entry {
        dict incr entry cells
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
        foreach end_name $names {
          if {[lindex [dict get $ends $end_name] 1] eq $class} {
            dict set entry ends $end_name 1
          }
        }
      }
    }
    set rows {}
    dict for {class entry} $classes {
      set end_names [expr {[dict exists $entry ends] ? [dict keys [dict get $entry ends]] : {}}]
      set slacks {}
      set skews {}
      set from_ports 0
      set crossing 0
      foreach end_name $end_names {
        if {![dict exists $worst $end_name]} {
          continue
        }
        dict with worst $end_name {
          lappend slacks $slack
          incr from_ports $start_port
          if {$skew eq ""} {
            incr crossing
          } else {
            lappend skews $skew
          }
        }
      }
      lappend rows [list $class [dict get $entry cells] [dict get $entry area] [llength $end_names] [llength $slacks] \
        [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}] \
        [expr {[llength $skews] ? [mean $skews] : ""}] [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}] \
        $from_ports $crossing]
    }
    dict set result hold $rows
    dict set result hold_mixed $mixed
    dict set result hold_endpoints [dict size $ends]
    dict set result hold_untimed [lmap end_name [dict keys $ends] {
      if {[dict exists $worst $end_name]} continue
      set end_name
    }]
  } message]} {
    fail "hold cells: $message"
  }

  # worst setup paths
  if {$corner eq "slow" && [catch {
    set paths [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $setup_endpoints]
    set found [dict create]
    foreach path $paths {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      set slack [get_property $path slack]
      if {[dict exists $found $end_name] && $slack >= [dict get $found $end_name slack]} {
        continue
      }
      set start [get_property $path startpoint]
      set points {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set is_port [get_property $pin is_port]
        set master [expr {$is_port ? "" : [get_property [$pin instance] ref_name]}]
        lappend points [list $is_port [get_property $pin direction] $master [get_property $point arrival]]
      }
      dict set found $end_name [dict create slack $slack end_port [get_property $end is_port] end_pin $end \
        start [get_full_name $start] start_port [get_property $start is_port] path_delay [$path is_path_delay] \
        capture_clock [get_name [get_property $path endpoint_clock]] points $points]
    }
    set paths {}
    if {[dict size $found] < $setup_endpoints} {
      error "only [dict size $found] endpoints have setup paths"
    }
    set ranked [lsort -real -index 1 [lmap {end_name entry} $found {list $end_name [dict get $entry slack]}]]

    set rows {}
    foreach pair [lrange $ranked 0 [expr {$setup_endpoints - 1}]] {
      set end_name [lindex $pair 0]
      dict with found $end_name {}
      set start_instance [expr {$start_port ? "" : [instance_of $start]}]
      set end_instance [expr {$end_port ? "" : [instance_of $end_name]}]
      set start_unit [expr {$start_port ? [port_base $start] : [unit_of $start_instance]}]
      set end_unit [expr {$end_port ? [port_base $end_name] : [unit_of $end_instance]}]
      if {[dict exists $macros $start_instance]} {
        set class "macro read"
      } elseif {$start eq "blk_ready"} {
        set class blk_ready
      } elseif {$start_port} {
        set class "other input port"
      } elseif {$end_port} {
        set class "into output port"
      } elseif {[dict exists $macros $end_instance]} {
        set class "into macro"
      } elseif {$start_unit eq $end_unit} {
        set class "within unit"
      } else {
        set class "across units"
      }

      # stage delays, the clock to output counted apart
      lassign [lindex $points 0] - - - start_arrival
      if {$start_port} {
        set launch $start_arrival
        set to_output 0.0
      } else {
        set launch [dict get $late_arrival $start_instance]
        set to_output [expr {$start_arrival - $launch}]
      }
      set previous $start_arrival
      set cell_delay 0.0
      set net_delay 0.0
      set stages 0
      set largest {0.0 -}
      foreach point [lrange $points 1 end] {
        lassign $point is_port direction master at
        set step [expr {$at - $previous}]
        set previous $at
        if {!$is_port && $direction eq "output"} {
          set cell_delay [expr {$cell_delay + $step}]
          incr stages
          if {$step > [lindex $largest 0]} {
            set largest [list $step $master]
          }
        } else {
          set net_delay [expr {$net_delay + $step}]
        }
      }
      if {$end_port || $path_delay} {
        set capture ""
      } elseif {[dict exists $early_arrival $end_instance]} {
        set capture [dict get $early_arrival $end_instance]
      } else {
        set capture [lindex [gate_arrivals [$end_pin instance]] 0]
      }
      lappend rows [dict create end $end_name start $start slack $slack class $class \
        start_unit $start_unit end_unit $end_unit launch $launch to_output $to_output stages $stages \
        cells $cell_delay nets $net_delay arrival $previous required [expr {$previous + $slack}] \
        capture $capture largest $largest period [get_property [get_clocks $capture_clock] period]]
    }
    dict set result setup $rows
    dict set result setup_last [lindex $ranked [expr {$setup_endpoints - 1}] 1]

    # worst of the port and macro classes anywhere
    set inputs [lmap port [all_inputs -no_clocks] {
      if {[get_full_name $port] eq "blk_ready"} continue
      set port
    }]
    set anywhere [dict create]
    foreach {class options} [list "macro read" [list -from [dict values $macros]] \
                               blk_ready [list -from [get_ports blk_ready]] \
                               "other input port" [list -from $inputs] \
                               "into output port" [list -to [all_outputs]] \
                               "into macro" [list -to [dict values $macros]]] {
      set slacks [lmap path [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
      }]
      if {![llength $slacks]} {
        error "no setup path for the class $class"
      }
      dict set anywhere $class [tcl::mathfunc::min {*}$slacks]
    }
    dict set result setup_anywhere $anywhere
  } message]} {
    fail "setup paths: $message"
  }

  finish
}

# the report, from a session for each corner

set started [clock seconds]
set report_path [needs TPK_REPORT]
foreach name {TPK_DEF TPK_SDC TPK_LEFS TPK_SLOW_LIBS TPK_FAST_LIBS} {
  foreach path [needs $name] {
    readable $path
  }
}
set spef [needs TPK_SPEF]
foreach corner $corners {
  readable [expr {[file isdirectory $spef] ? [file join $spef [dict get $spef_names $corner]] : $spef}]
}
set openroad [auto_execok openroad]
if {$openroad eq ""} {
  stop "openroad is not on the PATH"
}

set report [open $report_path w]
set failures 0
proc say {text} {
  puts "closure_report: $text"
  puts $::report $text
}
proc fail {text} {
  incr ::failures
  say "FAIL  $text"
}
proc number {value format} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}

say "Closure report of [file normalize $::env(TPK_DEF)]"
say ""

set stem [file rootname $report_path]
set runs {}
foreach corner $corners {
  set ::env(TPK_CLOSURE_CORNER) $corner
  set ::env(TPK_CLOSURE_OUT) $stem.$corner.data
  file delete $::env(TPK_CLOSURE_OUT)
  set log $stem.$corner.log
  lappend runs $corner $log [open "|$openroad -no_init -exit -threads 1 [list [file normalize [info script]]] >& [list $log]" w]
}
unset -nocomplain ::env(TPK_CLOSURE_CORNER) ::env(TPK_CLOSURE_OUT)
set results [dict create]
foreach {corner log channel} $runs {
  set broken [catch {close $channel}]
  set part $stem.$corner.data
  if {[file readable $part]} {
    set handle [open $part]
    set data [read $handle]
    close $handle
    dict set results $corner $data
    foreach text [dict get $data failures] {
      fail "[dict get $corner_names $corner]: $text"
    }
    if {$broken && ![llength [dict get $data failures]]} {
      fail "[dict get $corner_names $corner]: the session ended badly, see $log"
    }
  } else {
    set handle [open $log]
    set tail [lrange [split [string trimright [read $handle]] "\n"] end-2 end]
    close $handle
    fail "[dict get $corner_names $corner]: the session stopped, see $log: [join $tail { / }]"
  }
}
foreach corner $corners {
  if {[dict exists $results $corner]} {
    set data [dict get $results $corner]
    say "[dict get $data corner] session in [dict get $data mode] mode, parasitics from [dict get $data parasitics], [dict get $data seconds] s"
    foreach text [dict get $data notes] {
      say "  $text"
    }
  }
}
say ""

# A table that cannot be written is a fault of its own.
proc table {name body} {
  if {[catch {uplevel #0 $body} message]} {
    fail "$name table: $message"
  }
}

# hold cells by class
table "hold cell" {
  if {[dict exists $results fast] && [dict exists $results fast hold]} {
    set data [dict get $results fast]
    set rows [dict get $data hold]
    set order {}
    foreach row $rows {
      set class [lindex $row 0]
      switch -glob -- $class {
        "macro *" { set rank 0 }
        "scan *" { set rank 1 }
        "data *" { set rank 2 }
        "output ports" { set rank 3 }
        default { set rank 4 }
      }
      lappend order [list $rank [expr {-[lindex $row 1]}] $row]
    }
    set rows [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $order]] {lindex $entry 2}]
    say "Hold cells by the class of endpoint they feed, [dict get $data corner] in [dict get $data mode] mode (um2, ps)"
    say "Skew is capture minus launch clock arrival on each endpoint's worst hold path, so a positive skew eats hold margin."
    say "Clock arrivals here and below are midway between early and late, so that the derates cancel."
    say [format "%-48s %6s %8s %9s %6s %8s %8s %8s %6s" class cells area endpoints timed "worst" "skew" "skew" "from"]
    say [format "%-48s %6s %8s %9s %6s %8s %8s %8s %6s" "" "" "" "" "" slack mean worst ports]
    set total_cells 0
    set total_area 0.0
    set macro_cells 0
    set macro_area 0.0
    set crossing 0
    foreach row $rows {
      lassign $row class cells area ends timed least skew_mean skew_worst from_ports crossed
      incr total_cells $cells
      set total_area [expr {$total_area + $area}]
      if {[string match "macro *" $class]} {
        incr macro_cells $cells
        set macro_area [expr {$macro_area + $area}]
      }
      incr crossing $crossed
      say [format "%-48s %6d %8.1f %9d %6d %8s %8s %8s %6d" $class $cells $area $ends $timed \
        [number $least %.1f] [number $skew_mean %+.1f] [number $skew_worst %+.1f] $from_ports]
    }
    say [format "%-48s %6d %8.1f" "all macros" $macro_cells $macro_area]
    set untimed [dict get $data hold_untimed]
    say [format "%-48s %6d %8.1f %9d %6d" "all hold cells" $total_cells $total_area \
      [dict get $data hold_endpoints] [expr {[dict get $data hold_endpoints] - [llength $untimed]}]]
    set masters [lmap {name count} [dict get $data hold_masters] {format "%d %s" $count $name}]
    say "The hold cells are [join $masters {, }], in [dict get $data hold_chains] chains of up to [dict get $data hold_longest] cells."
    say "[dict get $data hold_mixed] of them feed endpoints of several classes and are counted with the endpoint of least hold slack."
    say "A port launch or capture counts at the mean register arrival of its clock, from which its budget counts."
    if {$crossing} {
      say "$crossing endpoints have a worst hold path between clocks and no skew in the table."
    }
    if {[llength $untimed]} {
      say "Endpoints fed by hold cells but without a hold path in this mode: [llength $untimed] ([join [lrange $untimed 0 2] {, }])."
    }
    say "[dict get $data hb_cells] cells of the DEF are HB cells. Other buffers on the worst hold paths of these endpoints:"
    set buffers [dict get $data hold_buffers]
    if {![dict size $buffers]} {
      say "  none"
    }
    foreach stem_name [lsort [dict keys $buffers]] {
      say [format "  %-20s %6d %8.1f" $stem_name [dict get $buffers $stem_name count] [dict get $buffers $stem_name area]]
    }
    say ""
  }
}

# macro clock lead
table "macro lead" {
  foreach corner $corners {
    if {![dict exists $results $corner] || ![dict exists $results $corner macros]} {
      continue
    }
    set data [dict get $results $corner]
    say "Macro clock lead at [dict get $data corner], mean register arrival less the macro's (ps)"
    say "Drivers are the registers that start paths into the macro's inputs, loads those that its outputs reach."
    say [format "%-44s %8s %8s %8s %7s %8s %8s %7s" macro clk drivers "mean" lead loads "mean" lead]
    foreach row [dict get $data macros] {
      lassign $row name at drivers driver_mean loads load_mean
      say [format "%-44s %8.1f %8d %8.1f %+7.1f %8d %8.1f %+7.1f" $name $at \
        $drivers $driver_mean [expr {$driver_mean - $at}] $loads $load_mean [expr {$load_mean - $at}]]
    }
    set leads [lmap row [dict get $data macros] {expr {[lindex $row 3] - [lindex $row 1]}}]
    set behind 0
    foreach lead $leads {
      incr behind [expr {$lead < 0}]
    }
    say [format "Lead on the drivers %.1f to %.1f ps, %.1f on average, %d macros behind their drivers." \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads] $behind]
    say ""
  }
}

# setup path classes
table "setup" {
  if {[dict exists $results slow] && [dict exists $results slow setup]} {
    set data [dict get $results slow]
    set rows [dict get $data setup]
    say "Worst [llength $rows] setup endpoints at [dict get $data corner] in [dict get $data mode] mode, by class (ps)"
    say [format "%-18s %9s %8s %8s %9s" class endpoints worst mean anywhere]
    set by_class [dict create]
    set groups [dict create]
    foreach row $rows {
      dict lappend by_class [dict get $row class] [dict get $row slack]
      set key [list [dict get $row class] [dict get $row start_unit] [dict get $row end_unit]]
      if {![dict exists $groups $key] || [dict get $row slack] < [dict get $groups $key worst slack]} {
        dict set groups $key worst $row
      }
      dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
    }
    set anywhere [dict get $data setup_anywhere]
    foreach class {"macro read" blk_ready "other input port" "into output port" "into macro" "within unit" "across units"} {
      set slacks [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
      set average [expr {[llength $slacks] ? [mean $slacks] : ""}]
      set elsewhere [expr {[dict exists $anywhere $class] ? [dict get $anywhere $class] : ""}]
      say [format "%-18s %9d %8s %8s %9s" $class [llength $slacks] [number $worst %.1f] [number $average %.1f] [number $elsewhere %.1f]]
    }
    say [format "The last of these endpoints has %.1f ps. The last column is the worst setup slack of the class among all paths." \
      [dict get $data setup_last]]
    say ""
    say "The same endpoints by class, start unit and end unit (ps)"
    say [format "%3s %-18s %-18s %-18s %9s %8s" "" class start end endpoints worst]
    set ranked [lsort -real -index 1 [lmap {key group} $groups {list $key [dict get $group worst slack]}]]
    set index 0
    foreach entry $ranked {
      lassign [lindex $entry 0] class start_unit end_unit
      incr index
      say [format "%3d %-18s %-18s %-18s %9d %8.1f" $index $class $start_unit $end_unit \
        [dict get $groups [lindex $entry 0] count] [lindex $entry 1]]
    }
    say ""
    say "Worst path of each of the first $top_groups groups (ps)"
    say "Launch and capture are the clock arrivals that the path takes (late and early), and a port's launch holds its"
    say "input delay. Setup is what the capture edge loses to setup time and uncertainty less the pessimism credit,"
    say "so that period + capture = arrival + setup + slack. Largest is the slowest cell stage."
    say [format "%3s %7s %7s %7s %7s %6s %7s %7s %7s %7s %7s  %s" "" slack launch "to Q" cells stages nets arrival capture setup largest "in"]
    set index 0
    foreach entry [lrange $ranked 0 [expr {$top_groups - 1}]] {
      incr index
      set row [dict get $groups [lindex $entry 0] worst]
      set setup ""
      if {[dict get $row capture] ne ""} {
        set setup [expr {[dict get $row period] + [dict get $row capture] - [dict get $row required]}]
      }
      lassign [dict get $row largest] largest_delay largest_cell
      say [format "%3d %7.1f %7.1f %7.1f %7.1f %6d %7.1f %7.1f %7s %7s %7.1f  %s" $index [dict get $row slack] \
        [dict get $row launch] [dict get $row to_output] [dict get $row cells] [dict get $row stages] \
        [dict get $row nets] [dict get $row arrival] [number [dict get $row capture] %.1f] [number $setup %.1f] \
        $largest_delay $largest_cell]
    }
    set index 0
    foreach entry [lrange $ranked 0 [expr {$top_groups - 1}]] {
      incr index
      set row [dict get $groups [lindex $entry 0] worst]
      say [format "%3d %s -> %s" $index [dict get $row start] [dict get $row end]]
    }
    say ""
  }
}

if {$failures} {
  say "FAILED, $failures faults, in [expr {[clock seconds] - $started}] s"
  close $report
  exit 1
}
say "PASSED in [expr {[clock seconds] - $started}] s"
close $report
exit 0
