# Routed layout of 1.5 around the edit, with the spares that the fix took,
# the synchronizer flops and the nets of the edit highlighted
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
# The view spans the cells on the edited nets, tie nets aside
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set box {}
foreach name $::picture_nets {
  if {[string match spare_*_low_* $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
set ::picture_view [lmap value $box margin {-4 -4 4 4} { expr {$value / $units + $margin} }]
gui::show {
  gui::zoom_to {*}$::picture_view
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::picture_nets { gui::highlight_net $name 2 }
  foreach name $::picture_cells {
    gui::highlight_inst $name [expr {[string match spare_* $name] ? 0 : 1}]
  }
  save_image -resolution 0.04 -area $::picture_view $::picture_image
} false
