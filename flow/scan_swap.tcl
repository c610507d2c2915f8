# Scan flops: every flip-flop becomes its scan twin, with SE on scan_en.
# The kit's scan_replace fails on asap7, so the swap is done in the database.

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    if {[string match DFF* $master_name]} {
      error "scan_swap: $master_name ([$inst getName]) has no scan twin"
    }
    continue
  }
  set twin_name SDF${edge}x${drive}${flavour}
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name for [$inst getName]"
  }

  # keep the name and every signal connection
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  dict incr swapped "$master_name -> $twin_name"
}

dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
}
if {![dict size $swapped]} {
  error "scan_swap: no flip-flop found"
}

# clock gates keep their test enable on scan_en, through buffers at most
proc enable_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || [enable_source $net] ne "scan_en"} {
    if {$net ne "NULL"} {
      $enable disconnect
    }
    $enable connect $enable_net
    incr rewired
  }
}
puts "scan_swap: $gates clock gates, $rewired test enables moved onto scan_en"
