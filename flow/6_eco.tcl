source flow/settings.tcl
set out $::env(BUILD)

read_db $out/6_eco_shift.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# CHANGES
# Cells that the hold passes added, resized or moved, against the routed
# database.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/6_route.odb
set before [dict create]
foreach inst [[[$routed getChip] getBlock] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco: $added cells added, $changed changed, [dict size $touched] nets touched"

# ROUTE
# Only when the hold passes changed something. The detailed router does not
# take a partly routed database as it stands (it reported 455,053 markers in
# its first pass over the untouched wires), so every signal wire is removed
# and the block is routed again from a new global route.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -congestion_report_file $out/6_eco_congestion.rpt
  detailed_route -output_drc $out/6_eco_drc.rpt -droute_end_iter 64 -save_guide_updates
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_eco.odb
