# Placement of 1.4 without its wires, the spare cells and their ties highlighted
read_db $::env(DATABASE)
set ::picture_image $::env(IMAGE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/M*" visible false
  gui::set_display_controls "Layers/V*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
  }
  save_image -resolution 0.25 $::picture_image
} false
