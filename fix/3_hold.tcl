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
# A miss can come from the wires that the router moved, from the paths
# through the taken spares, and from the synchronizer flops, which launch
# earlier on LVT than on RVT. Repair runs only on a miss of the sign-off's
# own measure (no margin), and only on the rerouted nets and the nets into
# the endpoints that miss. It inserts buffers and resizes nothing.
set worst [worst_slack -min]
puts [format "fix hold $mode: worst hold slack %.1f ps" $worst]
if {$worst >= 0} {
  puts "fix hold $mode: no repair"
  write_db $out/6_eco_$mode.odb
  exit
}

set open_nets [dict create]
foreach list {rerouted_new.txt rerouted_moved.txt} {
  set handle [open $out/$list]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne ""} { dict set open_nets $name 1 }
  }
  close $handle
}
set rerouted [dict size $open_nets]
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set open_nets [[$iterm getNet] getName] 1
}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  incr count
}
puts "fix hold $mode: repair open on $rerouted rerouted nets and [expr {[dict size $open_nets] - $rerouted}]\
  endpoint nets, $count nets held"

# odb refuses to change a pin of a dont_touch cell (ODB-0370), so the
# synchronizer flops lose the mark while repair puts buffers at their
# inputs, and get it back after.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}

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
foreach inst $held_cells { $inst setDoNotTouch 1 }
global_connect

set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
  incr added
  $inst rename hold_1v5_${mode}_$added
}
puts "fix hold $mode: $added buffers added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/6_eco_$mode.odb
