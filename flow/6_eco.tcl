source flow/settings.tcl
set out $::env(BUILD)

# The stage edits the routed database and takes only the netlist and the
# placement from the hold passes' database, so that untouched nets keep the
# router's wires and patches. Wires read from a database that extraction ran
# on have lost the patches, and the router found a million markers on them.
read_db $out/6_route.odb
source flow/libraries.tcl
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

set hold [odb::dbDatabase_create]
odb::read_db $hold $out/6_eco_shift.odb
set hold_block [[$hold getChip] getBlock]

# Pins of each signal net, with the master, location and orientation of
# their cells. The flavours of a cell share their pins, so a flavour swap
# leaves a net's wires as they are.
proc net_signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set result [$net getName] [lsort $terms]
  }
  return $result
}

# TOUCHED NETS
set routed [net_signatures $block]
set wanted [net_signatures $hold_block]
set touched {}
dict for {name signature} $wanted {
  if {![dict exists $routed $name] || [dict get $routed $name] ne $signature} { lappend touched $name }
}

# CELLS
set added 0
set changed 0
foreach inst [$hold_block getInsts] {
  set master [$db findMaster [[$inst getMaster] getName]]
  set here [$block findInst [$inst getName]]
  if {$here eq "NULL"} {
    set here [odb::dbInst_create $block $master [$inst getName]]
    incr added
  } elseif {[$here getMaster] ne $master} {
    $here swapMaster $master
    incr changed
  } elseif {[$here getLocation] ne [$inst getLocation] || [$here getOrient] ne [$inst getOrient]} {
    incr changed
  } else {
    continue
  }
  $here setOrient [$inst getOrient]
  $here setLocation {*}[$inst getLocation]
  $here setPlacementStatus [$inst getPlacementStatus]
}
set removed {}
foreach inst [$block getInsts] {
  if {[$hold_block findInst [$inst getName]] eq "NULL"} { lappend removed $inst }
}
foreach inst $removed { odb::dbInst_destroy $inst }

# NETS
foreach net [$hold_block getNets] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    set new [odb::dbNet_create $block [$net getName]]
    $new setSigType [$net getSigType]
  }
}
foreach inst [$hold_block getInsts] {
  set here [$block findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$here findITerm [[$iterm getMTerm] getName]]
    set current [$pin getNet]
    if {$current ne "NULL" && [$current getName] eq [$net getName]} continue
    if {$current ne "NULL"} { $pin disconnect }
    $pin connect [$block findNet [$net getName]]
  }
}
set unused {}
foreach net [$block getNets] {
  if {[$hold_block findNet [$net getName]] eq "NULL"} { lappend unused $net }
}
foreach net $unused { odb::dbNet_destroy $net }
global_connect

# CHECK
set result [net_signatures $block]
set differ [expr {abs([dict size $result] - [dict size $wanted])}]
dict for {name signature} $wanted {
  if {![dict exists $result $name] || [dict get $result $name] ne $signature} { incr differ }
}
if {$differ} {
  error "eco: $differ nets differ from the hold passes' database after the changes"
}
puts "eco: $added cells added, $changed changed, [llength $removed] removed, [llength $touched] nets touched"

# ROUTE
# Only the touched nets lose their wires. global_route skips every net that
# has a detailed wire, so it routes the touched nets alone and the others keep
# the routed database's guides. Its incremental mode is of no use here, since
# in a new session it finds no changed net. The detailed router keeps the
# other wires apart from a few neighbours that it moves.
#
# If the router stops (DRT-1231, a pin without access point on a net that was
# not touched) or ends with violations, the stage fails. A run with
# ECO_FULL_ROUTE=1 then removes every signal wire and routes the block again.
# The full route is not tried within the same session, because a second
# detailed_route there kept reporting the markers of the first.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
foreach name $touched { set is_touched($name) 1 }
if {[llength $touched]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$full_route || [info exists is_touched([$net getName])]} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -congestion_report_file $out/6_eco_congestion.rpt
  detailed_route -output_drc $out/6_eco_drc.rpt -droute_end_iter 64 -save_guide_updates
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "eco: $violations violations after routing, see $out/6_eco_drc.rpt"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_eco.odb
