# Layout pictures of a DEF: placed.png and density.png of a placed design,
# eco.png of the cells an ECO added (TPK_ECO=pattern),
# or routed.png of a routed one (TPK_ROUTED=1)
# usage: TPK_DEF=design.def TPK_LEFS=".." TPK_PICTURES=folder [TPK_ROUTED=1]
#        QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/pictures.tcl

set routed [expr {[info exists ::env(TPK_ROUTED)] && $::env(TPK_ROUTED) eq "1"}]
set names [expr {$routed ? {routed} : {placed density}}]

# with TPK_ECO=pattern, eco.png of the cells an ECO added, highlighted
set eco [expr {[info exists ::env(TPK_ECO)] ? $::env(TPK_ECO) : ""}]
if {$eco ne ""} {
  set names {eco}
}

# The design is read without the GUI, which then opens only to draw and
# runs this file a second time.
if {![gui::enabled]} {
  foreach lef $::env(TPK_LEFS) {
    read_lef $lef
  }
  read_def $::env(TPK_DEF)
  gui::show "source [file normalize [info script]]" false
  foreach name $names {
    if {![file exists $::env(TPK_PICTURES)/$name.png]} {
      puts "pictures: error: no $name.png"
      exit 1
    }
  }
  puts "pictures: [lmap name $names { string cat $::env(TPK_PICTURES)/$name.png }]"
  exit 0
}

set folder [file normalize $::env(TPK_PICTURES)]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1500.0}]
gui::fit

# layout
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$eco ne ""} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name $eco -highlight 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $eco [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          select -type Net -name [$net getName] -highlight 1
        }
      }
    }
  }
  save_image -resolution $resolution $folder/eco.png
  return
}
if {$routed} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $resolution $folder/routed.png
  return
}
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -resolution $resolution $folder/placed.png

# placement density
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution $folder/density.png
