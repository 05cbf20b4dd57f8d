source flow/settings.tcl
set out $::env(SPARE_FLOW)

# The final database of release 1.3, as make rebuilds it
read_db $::env(SPARE_START)
source flow/libraries.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLUSTER
# One cluster of spare cells: kind, master and count. The kit has no 2:1
# multiplexer, so an AO22 serves as one, with a spare inverter for the
# select's complement.
set cluster_cells {
  inv    INVx1_ASAP7_75t_L    2
  nand2  NAND2x1_ASAP7_75t_L  1
  nor2   NOR2x1_ASAP7_75t_L   1
  and2   AND2x2_ASAP7_75t_L   1
  or2    OR2x2_ASAP7_75t_L    1
  nand3  NAND3x1_ASAP7_75t_L  1
  nor3   NOR3x1_ASAP7_75t_L   1
  and3   AND3x1_ASAP7_75t_L   1
  or3    OR3x1_ASAP7_75t_L    1
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  1
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  ao21   AO21x1_ASAP7_75t_L   2
  ao31   AO31x2_ASAP7_75t_L   1
  mux    AO22x1_ASAP7_75t_L   1
  xor2   XOR2x1_ASAP7_75t_L   1
  hold   BUFx2_ASAP7_75t_L    2
  drive  BUFx4_ASAP7_75t_L    2
  flop   SDFHx1_ASAP7_75t_R   4
}
set tie_master TIELOx1_ASAP7_75t_L
set spares_per_tie 7

# PLACEMENT RULE
# Cluster centres stand on a lattice turned by 45 degrees, which puts every
# point of the core within one pitch (Manhattan) of a centre. The pitch
# leaves 5 um of the 25 um yardstick for the spread of a cluster around its
# centre. A centre on a macro goes to the nearest point outside its halo,
# and one with no cell of 1.3 within the yardstick goes. Any cell of 1.3
# still farther than a pitch from every centre then gets a centre of its own
# at its place, farthest first.
set pitch 20.0                  ;# um
set yardstick 25.0              ;# um
set macro_clearance 3.0         ;# um, beyond the macro's edge

# Optional: SPARE_CLUSTER=K edits cluster K alone, to estimate the routing
# change of the whole edit
set only_cluster [expr {[info exists ::env(SPARE_CLUSTER)] ? $::env(SPARE_CLUSTER) : ""}]

# CELLS OF RELEASE 1.3
remove_fillers
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
  [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
set macros {}
set cells {}
set start_insts [$block getInsts]
foreach inst $start_insts {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
foreach inst $start_insts {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is in the start database already" }
}
puts "spares: [llength $cells] cells of release 1.3, [llength $macros] macros"

# CLUSTER CENTRES
proc on_macro {x y} {
  global macros macro_clearance
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $macro_clearance && $x < $x2 + $macro_clearance && \
        $y > $y1 - $macro_clearance && $y < $y2 + $macro_clearance} { return 1 }
  }
  return 0
}

proc off_macros {x y} {
  global macros macro_clearance core_box
  if {![on_macro $x $y]} { return [list $x $y] }
  lassign $core_box cx1 cy1 cx2 cy2
  set xs [list $x]
  set ys [list $y]
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {$x1 - $macro_clearance}] [expr {$x2 + $macro_clearance}]
    lappend ys [expr {$y1 - $macro_clearance}] [expr {$y2 + $macro_clearance}]
  }
  set best Inf
  set moved ""
  foreach nx $xs {
    foreach ny $ys {
      if {$nx < $cx1 || $nx > $cx2 || $ny < $cy1 || $ny > $cy2 || [on_macro $nx $ny]} continue
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance < $best} {
        set best $distance
        set moved [list $nx $ny]
      }
    }
  }
  if {$moved eq ""} { error "spares: no place off the macros near $x $y" }
  return $moved
}

# Cells of 1.3 in bins of 1 um, for the test of a centre with nothing near
set occupied [dict create]
foreach cell $cells {
  lassign $cell x y
  dict set occupied "[expr {int($x)}] [expr {int($y)}]" 1
}

proc serves_cells {x y} {
  global occupied yardstick
  set reach [expr {int($yardstick) - 1}]
  set bx [expr {int($x)}]
  set by [expr {int($y)}]
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set rest [expr {$reach - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
      if {[dict exists $occupied "[expr {$bx + $dx}] [expr {$by + $dy}]"]} { return 1 }
    }
  }
  return 0
}

lassign $core_box cx1 cy1 cx2 cy2
set half [expr {$pitch / 2.0}]
set centres {}
for {set j 0} {$cy1 + $half + ($j - 1) * $pitch < $cy2} {incr j} {
  for {set i 0} {$cx1 + $half + ($i - 1) * $pitch < $cx2} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {min(max($cx1 + $half + ($i - 1) * $pitch, $cx1 + 1.0), $cx2 - 1.0)}]
    set y [expr {min(max($cy1 + $half + ($j - 1) * $pitch, $cy1 + 1.0), $cy2 - 1.0)}]
    set point [off_macros $x $y]
    if {![serves_cells {*}$point]} continue
    lappend centres $point
  }
}
set lattice_count [llength $centres]

# Distance of each cell of 1.3 to its nearest centre, renewed as centres come
set distances {}
foreach cell $cells {
  lassign $cell x y
  set best Inf
  foreach centre $centres {
    lassign $centre px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} { set best $distance }
  }
  lappend distances $best
}
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $pitch} break
  set far [lindex $cells [lsearch -exact -real $distances $worst]]
  set centre [off_macros {*}$far]
  lassign $far fx fy
  if {abs([lindex $centre 0] - $fx) + abs([lindex $centre 1] - $fy) > $pitch} {
    error "spares: the cell at $far has no place for a cluster within $pitch um"
  }
  lappend centres $centre
  lassign $centre px py
  set renewed {}
  foreach cell $cells best $distances {
    lassign $cell x y
    lappend renewed [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  set distances $renewed
}
puts "spares: [llength $centres] clusters, $lattice_count on the lattice"
set indices {}
for {set index 0} {$index < [llength $centres]} {incr index} { lappend indices $index }
if {$only_cluster ne ""} { set indices [list $only_cluster] }

# EDIT
# Cells of a cluster start on a small grid around its centre and are then
# legalized on free sites, with every cell of release 1.3 locked.
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set columns 4
set spares {}
set ties {}
foreach index $indices {
  lassign [lindex $centres $index] x y
  set cluster [format "spare_%02d" $index]
  set members {}
  set slot 0
  foreach {kind master count} $cluster_cells {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { error "spares: no master $master" }
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $lib_master ${cluster}_${kind}_$n]
      set sx [expr {$x + (($slot % $columns) - 1.5) * 1.6}]
      set sy [expr {$y + (($slot / $columns) - 3.5) * 0.54}]
      $inst setLocation [expr {round($sx * $units)}] [expr {round($sy * $units)}]
      $inst setPlacementStatus PLACED
      lappend members $inst
      incr slot
    }
  }

  # Ties: one TIELO for each group of spares, beside them
  set tie_master_db [$db findMaster $tie_master]
  for {set first 0} {$first < [llength $members]} {incr first $spares_per_tie} {
    set group [lrange $members $first [expr {$first + $spares_per_tie - 1}]]
    set number [expr {$first / $spares_per_tie + 1}]
    set tie [odb::dbInst_create $block $tie_master_db ${cluster}_tie_$number]
    set net [odb::dbNet_create $block ${cluster}_low_$number]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    lassign [[lindex $group 0] getLocation] tx ty
    $tie setLocation $tx [expr {$ty + round(0.27 * $units)}]
    $tie setPlacementStatus PLACED
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        $iterm connect $net
      }
    }
    lappend ties $tie
  }
  lappend spares {*}$members
}

# One free site on each side of every spare keeps its pins clear of the
# wires at the pins of its neighbours.
set new_cells [get_cells [lmap inst [concat $spares $ties] { $inst getName }]]
set_placement_padding -instances $new_cells -left 1 -right 1
global_connect
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# CLOCK LEAVES
# Each spare flop joins the leaf of the nearest core_clk register whose clock
# comes from the core_clk port through the tree and any clock gate, and
# whose leaf is no port head. A leaf takes four spares at most, and a leaf
# that already took one is preferred within 5 um more, so that fewer leaves
# are routed again.
set leaf_reach 5.0
proc clock_root {net} {
  global roots
  set leaf [$net getName]
  if {[dict exists $roots $leaf]} { return [dict get $roots $leaf] }
  set root ""
  while {1} {
    if {[string match *clock_port* [$net getName]]} {
      set root "port head"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} {
      set root "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  dict set roots $leaf $root
  return $root
}

set roots [dict create]
set registers {}
foreach inst $start_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {[clock_root $leaf] ne "port core_clk"} continue
  lassign [$inst getLocation] rx ry
  lappend registers [list $rx $ry $leaf]
}

set taken [dict create]
set flop_count 0
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  set shared ""
  set shared_distance Inf
  foreach register $registers {
    lassign $register rx ry leaf
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    set count [expr {[dict exists $taken [$leaf getName]] ? [dict get $taken [$leaf getName]] : 0}]
    if {$count >= 4} continue
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
    if {$count > 0 && $distance < $shared_distance} {
      set shared $leaf
      set shared_distance $distance
    }
  }
  if {$shared ne "" && $shared_distance <= $best_distance + $leaf_reach * $units} { set best $shared }
  [$inst findITerm CLK] connect $best
  dict incr taken [$best getName]
  incr flop_count
}
puts "spares: $flop_count spare flops on [dict size $taken] leaves of core_clk"

foreach inst [concat $spares $ties] { $inst setDoNotTouch 1 }

# RECORD
set report [open $out/spare_cells.txt w]
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend joined "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
    [join $joined " "]]
}
close $report
puts "spares: [llength $spares] spare cells and [llength $ties] ties in [llength $indices] clusters"

# ROUTE
# The tie nets are new, and the leaves that took a spare flop lose their
# wires. global_route skips every net that has a detailed wire, so it routes
# these alone, and the detailed router keeps the other wires apart from the
# neighbours that it moves.
set touched {}
foreach tie $ties { lappend touched [[[$tie findITerm L] getNet] getName] }
dict for {name count} $taken {
  lappend touched $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# The detailed router stopped on this pin when it ripped up the net's old
# wires (DRT-1231, no access point), so the net is routed again from its
# guide.
foreach {name pin} {u_back_end.u_regression.u_solve.is_divide_reg D} {
  set net [[[$block findInst $name] findITerm $pin] getNet]
  lappend touched [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out/spare_nets.txt w]
foreach name $touched { puts $handle $name }
close $handle
puts "spares: [llength $touched] nets touched"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/1_spares_congestion.rpt
detailed_route -output_drc $out/1_spares_drc.rpt -droute_end_iter 64 -save_guide_updates
set violations [drt::detailed_route_num_drvs]
if {$violations} { error "spares: $violations violations after routing, see $out/1_spares_drc.rpt" }

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_route.odb
write_def $out/6_route.def
