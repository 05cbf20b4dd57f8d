source flow/settings.tcl
set out $::env(BUILD)
set mode $::env(ECO_MODE)

# MODE
# As in the ECO of 1.3: the functional pass with scan_en freed, and the
# shift pass with the shift constraints, on the edited layout's extraction.
if {$mode eq "func"} {
  read_db $out/6_route.odb
  source flow/libraries.tcl
  set ::clock_tree_built 1
  source flow/timing.tcl
} else {
  read_db $out/6_eco_func.odb
  source flow/libraries.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

foreach corner {SS FF} {
  read_spef -corner $corner $out/6_eco.spef
}

# HOLD
# The spares add no path, so a hold miss can come only from the wires of
# 1.3 that the router moved and from the leaves that took a spare flop.
# Repair runs only on a miss of the sign-off's own measure (no margin), and
# only on those nets. It inserts buffers and resizes nothing.
set worst [worst_slack -min]
puts [format "spare hold $mode: worst hold slack %.1f ps" $worst]
if {$worst >= 0} {
  puts "spare hold $mode: no repair"
  write_db $out/6_eco_$mode.odb
  exit
}

set open_nets [dict create]
set handle [open $out/rerouted_moved.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set open_nets $name 1 }
close $handle
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  incr count
}
puts "spare hold $mode: repair open on [dict size $open_nets] rerouted nets of 1.3, $count nets held"

remove_fillers
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before $inst }
}
set names [dict create]
foreach inst $before { dict set names [$inst getName] 1 }
repair_timing -hold -hold_margin 0
foreach inst $before { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $before { $inst setPlacementStatus PLACED }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_connect

set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
  incr added
  $inst rename hold_1v4_${mode}_$added
}
puts "spare hold $mode: $added buffers added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/6_eco_$mode.odb
