source flow/settings.tcl
set out $::env(BUILD)
set mode $::env(ECO_MODE)

# MODE
# As in the flow's ECO stage: the functional pass with scan_en freed, and the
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

# ECO NETS
# Repair may buffer only the nets of the new cells (clock and scan enable
# aside), so that the cells and wires of release 1.2 stay as they are. Hold
# repair inserts buffers and resizes nothing.
set open_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && \
      $name ni {fit_saturated_reg status_saturated_reg u_ring_node.status_saturated_reg u_ring_node.copy_saturated_reg}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    lappend open_nets [$net getName]
  }
}
set open_nets [lsort -unique $open_nets]
set is_open [dict create]
foreach name $open_nets { dict set is_open $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_open [$net getName]]} continue
  $net setDoNotTouch 1
}
puts "eco $mode: repair open on [llength $open_nets] nets: $open_nets"

puts "eco $mode: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach name $open_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \[ ] \]} $name]]] {
    if {[get_property $pin direction] ne "input"} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "" && $hold ne "INF"} {
      puts [format "eco $mode: %-50s hold %7.1f setup %s" [get_full_name $pin] $hold \
        [expr {$setup eq "INF" ? "none" : [format %.1f $setup]}]]
    }
  }
}

# REPAIR
# Hold buffers go in on the extracted delays with the flow's margin, LVT
# only, and are placed with every other cell locked.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before $inst }
}
set names [dict create]
foreach inst $before { dict set names [$inst getName] 1 }
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $before { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $before { $inst setPlacementStatus PLACED }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_connect

# The new buffers take the ECO's prefix, which also opens their nets to the
# shift pass.
set count 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
  incr count
  $inst rename eco_hold_${mode}_$count
}
puts "eco $mode: after repair, $count buffers added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/6_eco_$mode.odb
