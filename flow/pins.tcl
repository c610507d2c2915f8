# Pin regions by interface; layers come from the placer's options

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set notch_x $::env(TPK_NOTCH_X)
set width $::env(TPK_DIE_WIDTH)
set middle [expr {$height / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc pin_region {patterns edge from to} {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  puts [format "pins: %4d on %-6s %8.3f to %8.3f (%s)" [llength $names] $edge $from $to $patterns]
}

# core clock and reset at the middle of the west edge
pin_region {core_clk core_rst_n} left [expr {$middle - 3}] [expr {$middle + 3}]

# vertex and triangle streams on the west edge
pin_region {vtx_*} left 4 [expr {$middle - 6}]
pin_region {tri_*} left [expr {$middle + 6}] [expr {0.78 * $height}]

# scan towards the top of the west edge
pin_region {scan_*} left [expr {0.80 * $height}] [expr {$height - 4}]

# block output under the south arm
pin_region {blk_*} bottom [expr {$notch_x + 4}] [expr {$width - 4}]

# configuration ring through the channel at the west end of the north band
pin_region {ring_*} top 0.5 7.5
