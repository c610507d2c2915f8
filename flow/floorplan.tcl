# L outline: the north-east notch belongs to a neighbour

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::env(TPK_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(TPK_NOTCH_Y) * $dbu)}]
set die_x [$die xMax]
set die_y [$die yMax]
puts "floorplan: notch x > [expr {$notch_x / double($dbu)}], y > [expr {$notch_y / double($dbu)}]"

# Rows stop at the notch. The row just under the notch line stops there
# too, because the notch's obstructions take its upper supply rail.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set sites [expr {($notch_x - [lindex $origin 0]) / $step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step
  }
  incr trimmed
}
puts "floorplan: $trimmed rows trimmed at the notch"

# no cells and no wires of ours in the notch
set blockage [odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {![regexp {^M([1-9])$} [$layer getName] -> level]} {
    continue
  }
  odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
}
puts "floorplan: placement blockage and routing obstructions on M1 to M9 over the notch"
