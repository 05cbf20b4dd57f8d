source flow/settings.tcl
set out $::env(BUILD)

read_db $out/4_place.odb
source flow/libraries.tcl
source flow/timing.tcl
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# A placed clock buffer that drives a new net of its own name.
proc clock_buffer {master name input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  return [list [um [expr {round($sx / $count)}]] [um [expr {round($sy / $count)}]]]
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# TAP GRID
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign $cts_tap_grid columns rows
set cell_width [expr {$core_width / $columns}]
set cell_height [expr {$core_height / $rows}]

proc cell_of {x y} {
  global core_x0 core_y0 cell_width cell_height columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $cell_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $cell_height)))}]
  return "$column $row"
}

# SINKS
# The SRAM clock pins leave the net while the tree is built and join the
# nearest leaf afterwards, so that the tree builder makes no macro tree ahead
# of the flops.
set root [$block findNet core_clk]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}
set gates {}
set flops {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend flops $inst
  }
}

# Each clock gate moves to the middle of its flops, where its leaf starts,
# and takes the SLVT flavour of the trunk and the heads.
foreach gate $gates {
  $gate swapMaster [$db findMaster $cts_gate_cell]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  lassign [centroid $loads] x y
  $gate setLocation [dbu $x] [dbu $y]
}

# TRUNK
# From the pin south to the channel between the banks and the table, east to
# the middle of the sinks and south to it: one buffer at the pin, one at the
# middle and evenly spaced ones between, at most one step apart.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[um [$core yMax]] - 1.0}]
set bank_top 0
set table_bottom [um [$core yMax]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} { set bank_top [expr {max($bank_top, [um [$box yMax]])}] }
  if {$master eq "fakeram7_128x64" && [$box yMax] > [$core yMax] - [dbu 1]} {
    set table_bottom [expr {min($table_bottom, [um [$box yMin]])}]
  }
}
set channel_y [expr {($bank_top + $table_bottom) / 2}]
set all_sinks $flops
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend all_sinks [$iterm getInst] }
  }
}
lassign [centroid $all_sinks] middle_x middle_y
set waypoints [list $pin_x $pin_y  $pin_x $channel_y  $middle_x $channel_y  $middle_x $middle_y]
set length 0.0
foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set spacing [expr {$length / ceil($length / $cts_trunk_step)}]
set net [clock_buffer $cts_trunk_buffer clock_trunk_0 $root $pin_x $pin_y]
set index 1
set travelled 0.0
set next_stop $spacing
foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
  set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop < $travelled + $leg - 1.0} {
    set share [expr {($next_stop - $travelled) / $leg}]
    set net [clock_buffer $cts_trunk_buffer clock_trunk_$index $net \
      [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    incr index
    set next_stop [expr {$next_stop + $spacing}]
  }
  set travelled [expr {$travelled + $leg}]
}
set net [clock_buffer $cts_trunk_buffer clock_trunk_$index $net $middle_x $middle_y]
incr index
puts [format "clock trunk: %d buffers over %.1f um from the pin at %.1f %.1f to %.1f %.1f" \
  $index $travelled $pin_x $pin_y $middle_x $middle_y]

# H-TREE
# Two branches east and west to the middles of the halves, then one to each
# tap at the middle of its cell; the branches of a level have equal length.
set taps {}
foreach side {0 1} {
  set half_x [expr {$core_x0 + ($side + 0.5) * $core_width / 2}]
  set half_net [clock_buffer $cts_tap_buffer clock_half_$side $net $half_x $middle_y]
  for {set column [expr {$side * $columns / 2}]} {$column < ($side + 1) * $columns / 2} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x0 + ($column + 0.5) * $cell_width}]
      set y [expr {$core_y0 + ($row + 0.5) * $cell_height}]
      dict set taps "$column $row" [clock_buffer $cts_tap_buffer clock_tap_${column}_$row $half_net $x $y]
    }
  }
}

# LEAF HEADS
# A clock gate hangs on the tap of its cell. The ungated flops of a cell get
# one head buffer at their middle, so that every leaf starts with one cell.
set heads {}
foreach gate $gates {
  lassign [$gate getLocation] x y
  move_load [$gate findITerm CLK] [dict get $taps [cell_of [um $x] [um $y]]]
  lappend heads [[$gate findITerm GCLK] getNet]
}

# Ungated registers that capture a core_clk input port get heads of their
# own, which the balance keeps ahead of the other leaves. The ports' hold
# budget counts from the registers' mean clock arrival, and a late capture
# clock would cost hold buffers on every such input.
# They are found forward from the ports through combinational cells.
set port_flops [dict create]
set front {}
foreach bterm [$block getBTerms] {
  foreach pattern $cts_port_inputs {
    if {[string match $pattern [$bterm getName]]} { lappend front [$bterm getNet] }
  }
}
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isBlock]} continue
    dict set seen [$inst getName] 1
    if {[$master findMTerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} { dict set port_flops $inst 1 }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
    }
  }
}

# An input whose path leaves less than the advance and a margin at
# placement keeps its register on an ordinary head, since an early capture
# clock would cost it setup (cand_ready into the sequencer's stream count).
estimate_parasitics -placement
set slow_inputs 0
foreach path_end [find_timing_paths -from [get_ports $cts_port_inputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$cts_port_advance + $cts_port_setup_margin}]] {
  set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
  if {[dict exists $port_flops $inst]} {
    dict unset port_flops $inst
    incr slow_inputs
  }
}
puts "clock heads: $slow_inputs input registers stay on ordinary heads for setup"

# Registers that launch a core_clk output port join them, the synchronized
# reset among them, since it masks the handshake outputs: an early launch
# clock is setup margin on the output budgets. They are found backward from
# the ports through combinational cells.
set front {}
foreach bterm [$block getBTerms] {
  foreach pattern $cts_port_outputs {
    if {[string match $pattern [$bterm getName]]} { lappend front [$bterm getNet] }
  }
}
set seen [dict create]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isBlock]} continue
    dict set seen [$inst getName] 1
    if {[$master findMTerm CLK] ne "NULL"} {
      dict set port_flops $inst 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
    }
  }
}

set groups [dict create]
foreach flop $flops {
  lassign [$flop getLocation] x y
  set kind [expr {[dict exists $port_flops $flop] ? "port" : "head"}]
  dict lappend groups "$kind [cell_of [um $x] [um $y]]" $flop
}
set port_heads {}
dict for {key members} $groups {
  lassign $key kind column row
  lassign [centroid $members] x y
  set head [clock_buffer $cts_head_buffer clock_${kind}_${column}_$row [dict get $taps "$column $row"] $x $y]
  foreach flop $members { move_load [$flop findITerm CLK] $head }
  lappend heads $head
  if {$kind eq "port"} { lappend port_heads [$head getName] }
}
puts "clock heads: [llength $gates] clock gates and [dict size $groups] head buffers, [llength $port_heads] for port registers"

# LEAF TREES
# Clock wires are estimated on M5, not at the platform's mean resistance.
set_wire_rc -clock -layer M5
# The names go over as one string, since the tree builder looks them up in
# the database with their escapes.
set leaf_nets [join [concat [lmap net $heads { $net getName }] ring_clk] " "]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load

# LEAF OUTLIERS
# The tree builder can leave a register on a leaf buffer far from it, whose
# long wire then breaks the clock slew limit. Such a register moves to the
# nearest leaf buffer of the same tree.
proc tree_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clk(buf|load)} [$inst getName]]} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm Y] getNet]]]
    } else {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set moved 0
foreach head $heads {
  set leaves [tree_leaves $head]
  set places [dict create]
  foreach leaf $leaves {
    dict set places $leaf [[driver_of $leaf] getLocation]
  }
  foreach leaf $leaves {
    lassign [dict get $places $leaf] dx dy
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= [dbu $cts_leaf_reach]} continue
      set best $leaf
      set best_distance $distance
      dict for {other place} $places {
        lassign $place ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best ne $leaf} {
        move_load $iterm $best
        incr moved
      }
    }
  }
}
puts "clock tree: $moved registers moved to a nearer leaf"

# A leaf buffer that lost every register goes, and so does a branch buffer
# left with nothing below it, since their nets have no wire to extract.
set removed 0
while 1 {
  set empty {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk(buf|load)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} { lappend empty [list $inst $net] }
  }
  if {![llength $empty]} break
  foreach entry $empty {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "clock tree: $removed buffers without loads removed"

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own, fed from the head of the leaf tree
# nearest to it among those of its old net (an ungated head for core_clk, the
# table gate for the table), and the balance below delays it to its target.
# An SRAM clock pin loads a leaf with about 20 fF, which broke the clock slew
# limit at TT.
proc tree_root {net} {
  global head_names
  while {![dict exists $head_names [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^clk(buf|load)} [$driver getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set head_names [dict create]
foreach net $heads { dict set head_names [$net getName] 1 }
set sram_buffers {}
foreach entry $srams {
  lassign $entry pin old_net
  set wanted [expr {[$old_net getName] eq "core_clk" ? "clock_head_*" : [$old_net getName]}]
  lassign [[$pin getInst] getLocation] px py
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp {^clk(buf|load)} [$inst getName]]} continue
    if {![string match $wanted [tree_root [[$inst findITerm Y] getNet]]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock tree: no leaf for [[$pin getInst] getName]" }
  set head [$block findNet [tree_root [[$best findITerm Y] getNet]]]
  lassign [[driver_of $head] getLocation] x y
  set name clock_sram_[llength $sram_buffers]
  set net [clock_buffer $cts_sram_buffer $name $head [um $x] [um $y]]
  $pin connect $net
  lappend sram_buffers [$block findInst $name]
  puts [format "clock tree: [[$pin getInst] getName] on $name from [$head getName], nearest leaf %.1f um away" [um $best_distance]]
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc report_latency {label} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners SS]} { lappend times [expr {[dict get $corners SS] * 1e12}] }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock latency %s: %s at SS over %d registers: %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $label $clock [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}
report_latency "after the tree"

# LEAF BALANCE
# A leaf whose registers see the clock early on average gets delay buffers in
# front of its head cell, so that no leaf runs ahead of the latest one.
proc head_of {pin} {
  global head_names
  set net [[sta::find_pin $pin] net]
  for {set level 0} {$level < 12} {incr level} {
    set name [get_full_name $net]
    foreach head [dict keys $head_names] {
      if {[string map {\\ {}} $head] eq $name} { return $head }
    }
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_driver]} { set driver $candidate }
    }
    $pins finish
    if {$driver eq ""} { return "" }
    set net [[sta::find_pin "[get_full_name [$driver instance]]/A"] net]
  }
  return ""
}

proc leaf_means {} {
  set sums [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies core_clk] {
    set head [head_of [get_full_name $pin]]
    if {$head eq ""} continue
    dict lappend sums $head [expr {[dict get $corners SS] * 1e12}]
  }
  return [dict map {head times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# The first pass gives each leaf the delay buffers that its lead over the
# latest leaf calls for, and later passes add one where a full delay cell is
# still missing. The latest leaf is never delayed, so no pass chases another.
# Port leaves aim cts_port_advance ahead of the latest of the others. A delay
# cell ahead of a single leaf buffer takes more than the step: balancing
# leaf by leaf moved the latest leaf later (runs cts-L and cts-M).
set added 0
for {set pass 0} {$pass < $cts_balance_passes} {incr pass} {
  set means [leaf_means]
  set latest [tcl::mathfunc::max {*}[dict values [dict filter $means script {head mean} {
    expr {$head ni $port_heads}
  }]]]
  set early 0
  dict for {head mean} $means {
    set target [expr {$head in $port_heads ? $latest - $cts_port_advance : $latest}]
    set lead [expr {($target - $mean) / $cts_delay_step}]
    set count [expr {$pass == 0 ? round($lead) : ($lead >= 1.0 ? 1 : 0)}]
    if {$count < 1} continue
    set driver ""
    foreach iterm [[$block findNet $head] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins [get_pins "[string map {\\ {}} [$driver getName]]/$input"] \
        -buffer_cell $cts_delay_cell -buffer_name clock_delay_$added
      incr added
    }
    incr early
  }
  puts [format "clock balance: pass %d, latest leaf %.1f ps, %d leaves delayed" $pass $latest $early]
  if {!$early} break
  detailed_placement
  estimate_parasitics -placement
}

# SRAM BALANCE
# The SRAMs ask 50 ps of hold at their inputs, so their clocks aim
# cts_sram_advance ahead of the registers' mean, inside the registers' spread.
# An SRAM clock that is early by a delay step or more gets delay cells ahead
# of its buffer.
proc sram_arrival {buffer} {
  set pin ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  set name "[string map {\\ {}} [[$pin getInst] getName]]/clk"
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $times core_clk SS]} { error "clock balance: no core_clk arrival at $name" }
  return [expr {[dict get $times core_clk SS] * 1e12}]
}

for {set pass 0} {$pass < $cts_balance_passes} {incr pass} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [expr {[dict get $corners SS] * 1e12}]
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $cts_sram_advance}]
  set changed 0
  foreach buffer $sram_buffers {
    set arrival [sram_arrival $buffer]
    set lead [expr {($target - $arrival) / $cts_delay_step}]
    set count [expr {$pass == 0 ? round($lead) : ($lead >= 1.0 ? 1 : 0)}]
    if {$count < 1} continue
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins [get_pins "[$buffer getName]/A"] \
        -buffer_cell $cts_delay_cell -buffer_name clock_delay_$added
      incr added
    }
    incr changed
    puts [format "clock balance: [$buffer getName] at %.1f ps, target %.1f ps, %d delay cells" $arrival $target $count]
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
foreach buffer $sram_buffers {
  puts [format "clock latency after balancing: [$buffer getName] at %.1f ps at SS" [sram_arrival $buffer]]
}
report_latency "after balancing"

# SCAN ORDER
# The chains are stitched again leaf by leaf, from late clocks to early ones,
# and the links that came out long are buffered.
set scan_order leaf
set scan_chain_file 5_cts_scan_chains.txt
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# REPAIR
# Setup may take SLVT where a path needs it; hold buffers stay LVT.
source flow/setup_classes.tcl
report_setup_classes 30 $out/5_cts_setup_classes_before.txt
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source flow/hold_classes.tcl
report_hold_classes $hold_margin $out/5_cts_hold_classes.txt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_setup_classes 30 $out/5_cts_setup_classes.txt
report_latency "after repair"
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out/5_cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 >> $out/5_cts_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $out/5_cts.odb
