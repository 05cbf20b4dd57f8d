# INPUTS
# The databases of BUILD, or those that FLOORPLAN_DB and PLACED_DB name.
source flow/settings.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SLICED REGISTERS
# Each register of the site map within 1 um of its site. With FINAL_DB set,
# only this is checked, on the final layout after the ECO stage and fill.
proc slice_sites {block} {
  set file [open flow/slice_map.txt]
  set far {}
  set mapped 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name x y
    incr mapped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      lappend far "$name missing"
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot([um $ix] - $x, [um $iy] - $y)}]
    if {$distance > 1.0} { lappend far [format "%s %.2f um off" $name $distance] }
  }
  close $file
  verdict "slice sites" [expr {$mapped > 0 && ![llength $far]}] \
    [expr {[llength $far] ? "[llength $far] of $mapped registers, first [lindex $far 0]" : "$mapped registers within 1 um of their sites"}]
}

# With SCAN_DB set, only the scan chains, the clock gates' test enable and
# the sliced registers are checked, on a layout that an ECO changed.
if {[info exists ::env(SCAN_DB)]} {
  read_db $::env(SCAN_DB)
  puts "scan chains and slice sites of $::env(SCAN_DB)"
  set block [ord::get_db_block]
  source scripts/check_chains.tcl
  slice_sites $block
  puts "check_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

if {[info exists ::env(FINAL_DB)]} {
  read_db $::env(FINAL_DB)
  puts "slice sites of $::env(FINAL_DB)"
  slice_sites [ord::get_db_block]
  puts "check_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# UTILIZATION
# Counted on the floorplan database, as the outline was sized: standard
# cells after the scan swap and macros, over the core.
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set cells 0.0
set macros 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set floorplan_core [[[$floorplan getChip] getBlock] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cells + $macros) / $core_area}]
verdict utilization [expr {abs($used - $utilization) <= 0.01}] \
  [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +-1" \
    [expr {100 * $used}] $cells $macros $core_area [expr {100 * $utilization}]]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] \
  [format "core %.3f x %.3f um, %.3f, target %.2f +-0.02" [um [$core dx]] [um [$core dy]] $aspect $aspect_ratio]
verdict outline [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin] && \
  [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
  "placed core [box_text $core] against the floorplan's"

# MACROS
# Each group: count, inside the core, on the manufacturing grid, fixed, no
# overlap, no 90 degree turn, and the site and orientation of the plan.
# The sites are worked out again from the settings, on a core taken
# core_margin inside the die, so that a wrong floorplan database cannot set
# its own reference. A site is the lower-left corner of the macro's box and
# is held to one step of the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core_x0 [expr {[um [$die xMin]] + $core_margin}]
set core_y0 [expr {[um [$die yMin]] + $core_margin}]
set core_x1 [expr {[um [$die xMax]] - $core_margin}]
set core_y1 [expr {[um [$die yMax]] - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]
set east_x [expr {$core_x1 - $east_band * $core_width}]
set all_macros {}
foreach {group master patterns count} $macro_groups {
  set names {}
  foreach pattern $patterns {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { dict set found [$inst getName] $inst }
    }
    foreach name [lsort -dictionary [dict keys $found]] { lappend names [dict get $found $name] }
  }
  verdict "macros $group" [expr {[llength $names] == $count}] "[llength $names] $master, $count expected"

  # Sites in name order
  set lib_master [[ord::get_db] findMaster $master]
  set width [um [$lib_master getWidth]]
  set height [um [$lib_master getHeight]]
  switch $group {
    bank {
      set east [expr {$core_x0 + $width + $bank_channel}]
      set top [expr {$core_y0 + $height + $bank_gap}]
      set sites [list $core_x0 $top MY  $east $top R0  $core_x0 $core_y0 MY  $east $core_y0 R0]
    }
    zoom {
      set sites [list [expr {$east_x - 2 * $width}] $core_y0 R0  [expr {$east_x - $width}] $core_y0 MY]
    }
    table {
      # Down to the 0.048 um grid on which the SRAM pins meet the M4 tracks
      set middle [expr {$core_x0 + $core_width / 2}]
      set top [expr {floor(($core_y1 - $height) / 0.048 + 1e-6) * 0.048}]
      set sites [list [expr {$middle - $width}] $top R0  $middle $top MY]
    }
    default { error "check_floorplan: no site rule for the macro group $group" }
  }

  set index 0
  foreach inst $names {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lappend all_macros $inst
    set problems {}
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "off the manufacturing grid" }
    if {![$inst isFixed]} { lappend problems "not fixed" }
    if {$orient ni {R0 MX MY R180}} { lappend problems "turned $orient" }
    lassign [lrange $sites [expr {3 * $index}] [expr {3 * $index + 2}]] x y planned
    if {$planned eq ""} {
      lappend problems "no site planned"
    } else {
      if {$orient ne $planned} { lappend problems "$orient, $planned planned" }
      set dx [expr {[$box xMin] - [ord::microns_to_dbu $x]}]
      set dy [expr {[$box yMin] - [ord::microns_to_dbu $y]}]
      if {abs($dx) > $grid || abs($dy) > $grid} {
        lappend problems [format "moved (%.3f %.3f) um from its site (%.3f %.3f)" [um $dx] [um $dy] $x $y]
      }
    }
    verdict "macro $group $index" [expr {![llength $problems]}] \
      "[$inst getName] $orient [box_text $box] [join $problems {, }]"
    incr index
  }
}
set overlaps {}
foreach first $all_macros {
  foreach second $all_macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
verdict "macro overlap" [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps {; }] : "none among [llength $all_macros] macros"}]

# HALOS
set halo_dbu [ord::microns_to_dbu $halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $all_macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax] && \
        [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
verdict halos [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $halo um of a macro"}]

# PINS
set die [$block getDieArea]
foreach {group ports edge layer span} $pin_groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $ports { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched} continue
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx]}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy]}] }
      }
      if {$pin_layer ne $layer || !$on_edge || $along < [lindex $span 0] - 0.005 || $along > [lindex $span 1] + 0.005} {
        lappend wrong "[$bterm getName] on $pin_layer at [box_text $box]"
      }
    }
  }
  verdict "pins $group" [expr {$count > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "$count pins on the $edge edge, $layer, span $span"}]
}

# ROUTING LAYERS
# No signal pin or wire above the top signal layer; the supplies alone reach
# M8 and M9.
set top_signal [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high "pin [$bterm getName]" }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed} { lappend high "$routed routed signal nets, whose layers this check does not read yet" }
if {$top_signal > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} { lappend high "the flow's top signal layer [lindex $signal_layers 1]" }
verdict "signal layers" [expr {![llength $high]}] \
  [expr {[llength $high] ? "[llength $high] above [lindex $signal_layers 1], first [lindex $high 0]" : "signal pins and wires on [join $signal_layers { to }]"}]

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict "supply pins" [expr {![llength $open]}] \
  [expr {[llength $open] ? "[llength $open] unconnected, first [lindex $open 0]" : "every supply pin on VDD or VSS"}]

# SCAN CHAINS
source scripts/check_chains.tcl

# SLICED REGISTERS
slice_sites $block

# CONSTRAINTS
# Each mode is read in a session of its own: no endpoint may be
# unconstrained and no name in the SDC may match nothing.
foreach mode {func shift} {
  set script $build/check_sdc_$mode.tcl
  set file [open $script w]
  puts $file "read_db $placed_db"
  puts $file "source flow/libraries.tcl"
  puts $file "read_sdc constraints/$mode.sdc"
  puts $file "check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops"
  puts $file "puts \"sdc read: done\""
  close $file
  catch {exec openroad -no_init -exit $script 2>@1} log
  set unmatched [regexp -all -line {not found|matched no|no match} $log]
  set unconstrained 0
  regexp {(\d+) unconstrained endpoints?} $log -> unconstrained
  set read [string match "*sdc read: done*" $log]
  set loose [regexp -all -line {^Warning: There (is|are) \d+ } $log]
  verdict "constraints $mode" [expr {$read && !$unmatched && !$unconstrained && !$loose}] \
    "[expr {$read ? "read" : "not read"}], $unconstrained unconstrained endpoints, $unmatched names matching nothing, $loose check_setup warnings"
}

puts "check_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
