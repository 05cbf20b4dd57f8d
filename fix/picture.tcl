# Routed layout of 1.5, with the spares that the fix took, the synchronizer
# flops and the nets of the edit highlighted
read_db $::env(DATABASE)
set ::picture_image $::env(IMAGE)
set ::picture_cells {}
set ::picture_nets {}
set handle [open $::env(FIX_CELLS)]
while {[gets $handle line] >= 0} { lappend ::picture_cells [lindex $line 0] }
close $handle
set handle [open $::env(FIX_NETS)]
while {[gets $handle line] >= 0} { lappend ::picture_nets $line }
close $handle
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::picture_nets { gui::highlight_net $name 2 }
  foreach name $::picture_cells {
    gui::highlight_inst $name [expr {[string match spare_* $name] ? 0 : 1}]
  }
  save_image -resolution 0.25 $::picture_image
} false
