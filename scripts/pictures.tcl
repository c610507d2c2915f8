# Layout picture and placement density map of a placed DEF
# usage: TPK_DEF=placed.def TPK_LEFS=".." TPK_PICTURES=folder QT_QPA_PLATFORM=offscreen
#        openroad -no_init -exit scripts/pictures.tcl

# The design is read without the GUI, which then opens only to draw and
# runs this file a second time.
if {![gui::enabled]} {
  foreach lef $::env(TPK_LEFS) {
    read_lef $lef
  }
  read_def $::env(TPK_DEF)
  gui::show "source [file normalize [info script]]" false
  foreach name {placed density} {
    if {![file exists $::env(TPK_PICTURES)/$name.png]} {
      puts "pictures: error: no $name.png"
      exit 1
    }
  }
  puts "pictures: $::env(TPK_PICTURES)/placed.png $::env(TPK_PICTURES)/density.png"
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
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $folder/placed.png

# placement density
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution $folder/density.png
