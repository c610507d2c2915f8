# Every signal port meets a buffer of its own before any logic, as the
# specification's electrical rules ask. Placement buffers the ports, but
# timing repair after the clock tree may remove such a buffer where a port
# drives a single flop (ring_rst_n into its synchronizer). Sourced after
# that repair: a port whose net meets a cell other than a buffer gets a new
# buffer beside its pin, and every port buffer, new or from placement, is
# kept from later repair removing or resizing it. Ports whose net meets
# only buffers are left as they are; the clock ports belong to the tree.

namespace eval tpk_ports {
  variable buffer_pattern {^(BUFx|HB[0-9]x)}
}

proc tpk_ports::is_buffer {inst} {
  variable buffer_pattern
  regexp $buffer_pattern [[$inst getMaster] getName]
}

# ports whose net meets a cell other than a buffer
proc tpk_ports::missing {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk ring_clk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc tpk_ports::guard {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$buffer_master eq "NULL"} {
    error "port_buffers: no master BUFx2_ASAP7_75t_R"
  }
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {core_clk ring_clk}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # the cells on the port's side of the net: its loads for an input,
    # its driver (and any load beside the port) for an output
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
    if {![llength $cells]} {
      continue
    }
    set logic 0
    foreach inst $cells {
      if {![is_buffer $inst]} {
        set logic 1
      }
    }
    if {!$logic} {
      foreach inst $cells {
        $inst setDoNotTouch 1
        incr kept
      }
      continue
    }

    # a new buffer beside the pin takes the cells over onto a net of its
    # own; the port keeps its net, which is named after it
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set inner_net [odb::dbNet_create $block "port_net_$added"]
    foreach iterm [$net getITerms] {
      set pin [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$pin getName]] connect $inner_net
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    puts "port_buffers: $name met [join [lsort -unique [lmap inst $cells {[$inst getMaster] getName}]] {, }]; [$buffer getName] added"
    incr added
  }
  puts "port_buffers: $added buffers added, $kept port buffers kept from later repair"
}

