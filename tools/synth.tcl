# Synthesis of lytham_tpk with gatesyn
# usage: gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC RTL_FILES..

if {[llength $argv] < 4} {
  error "usage: gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC RTL_FILES.."
}
set tech_dir [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set top lytham_tpk
file mkdir $out_dir

proc read_list {path} {
  set handle [open $path]
  set words [lsearch -all -inline -not -exact [split [read $handle] "\n"] {}]
  close $handle
  return $words
}

set_thread_count 8

# slow corner: RVT first, so it sets the units, then LVT, macros last
read_liberty {*}[read_list $tech_dir/slow.libs]
set_dont_use [read_list $tech_dir/dont_use.txt]

# registers keep their names and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# a report run keeps the units apart, for their cell counts
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)}]
if {$keep_units} {
  set_keep_hierarchy tpk_leaf_input tpk_lane tpk_dedup tpk_strip tpk_packer tpk_writer tpk_ring tpk_cfg
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# the inner stages only guide the equivalence check
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/$top.stat
report_design_area > $out_dir/$top.area
report_checks -path_count 20 > $out_dir/$top.timing
report_results > $out_dir/$top.results

# area summary for the outline, from the flat statistics
if {!$keep_units} {
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set register_count 0
  set handle [open $out_dir/$top.stat]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count area name] || $name eq "cells"} {
      continue
    }
    if {[string match fakeram* $name]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count $count
    if {[regexp {^(DFF|SDF)} $name]} {
      incr register_count $count
    }
  }
  close $handle
  set handle [open $out_dir/$top.cells w]
  puts $handle "# cell summary of $top.v"
  puts $handle "cell_area_um2 [format %.1f $cell_area]"
  puts $handle "macro_area_um2 [format %.1f $macro_area]"
  puts $handle "cells $cell_count"
  puts $handle "registers $register_count"
  close $handle
}
