# Macro placement: upright back-to-back pairs, pins facing the channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x $::env(TPK_NOTCH_X)
set notch_y $::env(TPK_NOTCH_Y)

set back_gap 2.0
set pin_channel 12.0
set end_channel 8.0
set corridor 20.0
set min_row_width 14.0
lassign $::env(MACRO_ROWS_HALO_X) halo

# x on the site and M5 grid, y on the row and M4 grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc macro_group {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "macros: no index in [$inst getName]"
      }
      lappend found [list $index [$inst getName]]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $pattern of $master matches [llength $found] instances, not $count"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set strip [macro_group fakeram_256x64 {*u_strip*g_stage*} 4]
set dedup [macro_group fakeram_256x64 {*u_dedup*g_bank*} 8]
set store [macro_group fakeram_256x128 {*u_packer*g_store*} 4]
set writer [macro_group fakeram_256x128 {*u_writer*g_stage*} 4]

set master64 [[ord::get_db] findMaster fakeram_256x64]
set master128 [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {[$master64 getWidth] / double($dbu)}]
set ram64_height [expr {[$master64 getHeight] / double($dbu)}]
set ram128_height [expr {[$master128 getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $ram_width + $back_gap + $pin_channel}]

# a pair: R0 with its pins to the west, MY beside it with its pins to the east
set placed {}
proc place_pair {west east x y} {
  upvar placed placed ram_width ram_width back_gap back_gap
  set x [snap $x 0.432]
  set mirrored_x [snap [expr {$x + $ram_width + $back_gap}] 0.432]
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  place_macro -macro_name $east -location [list $mirrored_x $y] -orientation MY
  lappend placed $west $east
}

# north band of the west arm: strip staging at the west end, dedup banks east of it
set top_y [expr {$die_height - $ram64_height}]
# The lower macro's top pin lies at its edge, so the two rows are kept
# apart or the router shorts it to the upper macro's supply pin.
set stack_gap 2.16
set lower_y [expr {$die_height - 2 * $ram64_height - $stack_gap}]
set columns [list \
  [lrange $strip 0 1] [lrange $strip 2 3] \
  [lrange $dedup 0 1] [lrange $dedup 2 3] \
  [lrange $dedup 4 5] [lrange $dedup 6 7]]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$end_channel + $column * $pair_pitch}]
  place_pair {*}[lindex $columns [expr {2 * $column}]] $x $top_y
  place_pair {*}[lindex $columns [expr {2 * $column + 1}]] $x $lower_y
}

# packer vertex store on the south edge, ending short of the notch line
set store_width [expr {2 * $pair_pitch - $pin_channel}]
set store_x [snap_down [expr {$notch_x - $corridor - $store_width}] 0.432]
place_pair {*}[lrange $store 0 1] $store_x 0.0
place_pair {*}[lrange $store 2 3] [expr {$store_x + $pair_pitch}] 0.0

# block writer staging hanging from the notch in the south arm
set writer_y [expr {$notch_y - $ram128_height}]
set writer_x [expr {$notch_x + $end_channel}]
place_pair {*}[lrange $writer 0 1] $writer_x $writer_y
place_pair {*}[lrange $writer 2 3] [expr {$writer_x + $pair_pitch}] $writer_y

foreach name $placed {
  [$block findInst $name] setPlacementStatus FIRM
}

# Gaps under 14 um beside a macro would get rows too short for taps, so
# their rows are cut out and the gaps are left to the router.
proc cut_rows_in {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

set boxes {}
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels [dict create]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set west 0.0
  set east $die_width
  if {$y2 > $notch_y} {
    set east [expr {min($east, $notch_x)}]
  }
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$other eq $box || $oy2 <= $y1 || $oy1 >= $y2} {
      continue
    }
    if {$ox2 <= $x1} {
      set west [expr {max($west, $ox2)}]
    }
    if {$ox1 >= $x2} {
      set east [expr {min($east, $ox1)}]
    }
  }
  foreach {gap_x1 gap_x2} [list $west $x1 $x2 $east] {
    set key [list $gap_x1 $y1 $gap_x2 $y2]
    if {$gap_x2 - $gap_x1 > 0 && $gap_x2 - $gap_x1 < $min_row_width + 2 * $halo && ![dict exists $channels $key]} {
      cut_rows_in $block [expr {round($gap_x1 * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
        [expr {round($gap_x2 * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}]
      dict set channels $key 1
    }
  }
}
puts "macros: [llength $placed] placed, rows cut out of [dict size $channels] narrow channels"
