source flow/settings.tcl
set out $::env(TRIAL_FLOW)

# A metal-only fix on a copy of the final database of 1.4: the edit that
# spare/select_fix.tcl wrote, then a route of the nets that it touched. No
# cell is placed, moved, resized or removed, fillers included.
read_db $::env(DATABASE)
source flow/libraries.tcl
set block [ord::get_db_block]

proc find {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal fix: no cell $name" }
  return $inst
}

# EDIT COMMANDS
# odb refuses to change a pin of a dont_touch cell (ODB-0370), so a spare
# loses the mark when it is taken, and a retired cell gets it.
proc take_spare {name} {
  [find $name] setDoNotTouch 0
}

proc rewire {name pin net_name} {
  global block
  set iterm [[find $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} { error "metal fix: no pin $name/$pin or net $net_name" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# A moved cell leaves its nets, apart from a flop's clock, and a moved
# register's name goes to the spare.
proc retire {name} {
  set inst [find $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
    $iterm disconnect
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} { $inst rename retired_$name }
}

proc rename_register {spare name} {
  [find $spare] rename $name
  puts "metal fix: register $name is now the cell that was $spare"
}

proc tie_off {name tie} {
  global block
  set inst [find $name]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$block findInst retired_$name] ne "NULL"} {
    set inst [find retired_$name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect [$block findNet $tie]
    }
  }
  $inst setDoNotTouch 1
}

# SIGNATURES
# Pins of each signal net with the place of their cells, since a register's
# name moves to a spare elsewhere
proc net_signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set result [$net getName] [lsort $terms]
  }
  return $result
}

proc places {block} {
  set result {}
  foreach inst [$block getInsts] {
    lappend result [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $result]
}

set before [net_signatures $block]
set placed [places $block]
source $::env(EDIT)
if {[places $block] ne $placed} { error "metal fix: the edit placed, moved, resized or removed a cell" }

# ROUTE
set after [net_signatures $block]
set touched {}
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend touched $name }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out/metal_fix_nets.txt w]
foreach name $touched { puts $handle $name }
close $handle
puts "metal fix: [llength $touched] nets touched: [lsort $touched]"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/metal_fix_congestion.rpt
detailed_route -output_drc $out/metal_fix_drc.rpt -droute_end_iter 64 -save_guide_updates
set violations [drt::detailed_route_num_drvs]
if {$violations} { error "metal fix: $violations violations after routing, see $out/metal_fix_drc.rpt" }
if {[places $block] ne $placed} { error "metal fix: routing placed, moved, resized or removed a cell" }

write_db $out/6_eco.odb
