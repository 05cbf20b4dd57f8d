source flow/settings.tcl
set out $::env(ECO_FLOW)

# The final database of release 1.2, as make rebuilds it
read_db $::env(ECO_START)
source flow/libraries.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# NETS OF RELEASE 1.2
# Each net that the ECO joins, by its name in the start database, with the
# cell that drives it and the registers behind it. The script stops on a
# database in which any of them differs.
proc support {net} {
  set seen [dict create]
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return [lsort -unique $registers]
}

proc existing {name driver patterns} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco edit: net $name is not in the start database" }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set found [string map {\\ {}} [[$iterm getInst] getName]] }
  }
  if {$found ne $driver} { error "eco edit: net $name is driven by '$found', not $driver" }
  set registers [support $net]
  foreach register $registers {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $register]} { set matched 1 } }
    if {!$matched} { error "eco edit: net $name depends on $register" }
  }
  foreach pattern $patterns {
    if {[lsearch -glob $registers $pattern] < 0} { error "eco edit: net $name does not depend on $pattern" }
  }
  return $net
}

set solve u_back_end.u_regression.u_solve
set nets [dict create \
  code_start_n    [existing _08346_ {u_sequencer.command_code[1]_reg} {{u_sequencer.command_code\[1\]_reg}}] \
  captured_n      [existing _05115_ u_sequencer.captured_reg {u_sequencer.captured_reg}] \
  slope_step      [existing _50493_ _94376_ [list $solve.decoded_reg "$solve.step\\\[*\\\]_reg" "$solve.step_action\\\[*\\\]_reg"]] \
  slope_step_n    [existing _50494_ _94377_ [list $solve.decoded_reg "$solve.step\\\[*\\\]_reg" "$solve.step_action\\\[*\\\]_reg"]] \
  overflow_n      [existing net2443 place2443 [list $solve.overflow_reg]] \
  multiplier_29_n [existing net2448 place2448 [list "$solve.multiplier\\\[29\\\]_reg"]] \
  no_fit          [existing _51211_ _95347_ {fit_no_fit_reg}] \
  offset_only     [existing _45224_ _87016_ {fit_offset_only_reg}] \
  solved          [existing net1963 place1963 {solve_done_reg {u_sequencer.run_state\[*\]_reg}}] \
  solved_n        [existing net1872 place1872 {solve_done_reg {u_sequencer.run_state\[*\]_reg}}] \
  core_reset      [existing net2656 place2656 {core_reset_n_reg}] \
  take            [existing net2083 place2083 {status_acknowledge_reg u_status_sink.armed_reg u_status_sink.request_sync_reg}] \
  take_n          [existing net1903 place1903 {status_acknowledge_reg u_status_sink.armed_reg u_status_sink.request_sync_reg}] \
  copy_clear      [existing net2080 place2080 {core_reset_n_in_ring_reg ring_reset_n_reg}] \
  ring_read       [existing _37913_ _77342_ {{u_ring_node.in_data\[4*\]_reg} u_ring_node.in_valid_reg}] \
  status_address  [existing net1904 place1904 {{u_ring_node.address\[*\]_reg}}] \
  ring_out_19     [existing _52982_ _77507_ {{command_*\[19\]_reg} {u_ring_node.*_reg}}] \
]


# CELLS
# Each row: instance, master, function, and its pins with their nets. A net
# in the table above is named by its key, and a new net by eco_ and its name.
# No new net takes the name of a cell, since the netlist writer would then
# give a wire and an instance one name.
set cells {
  eco_start_capture OR2x2_ASAP7_75t_L
    "START decode takes command_code[1] only with a stored capture"
    {A code_start_n B captured_n Y eco_start_code_n}
  eco_no_clamp AND2x2_ASAP7_75t_L
    "the slope step's magnitude is not clamped"
    {A overflow_n B multiplier_29_n Y eco_clamp_n}
  eco_fit_next AOI22x1_ASAP7_75t_L
    "the solver's flag takes the clamp at the slope step and holds otherwise"
    {A1 slope_step A2 eco_clamp_n B1 slope_step_n B2 eco_fit_saturated_n Y eco_fit_saturated_d}
  fit_saturated_reg SDFHx1_ASAP7_75t_R
    "the solver's clamp flag, behind the solver's clock gate"
    {D eco_fit_saturated_d QN eco_fit_saturated_n}
  eco_status_no_clamp OR3x1_ASAP7_75t_L
    "a solve with no clamp to report: flag clear, no fit or offset only"
    {A eco_fit_saturated_n B no_fit C offset_only Y eco_status_unclamped}
  eco_status_zero AO21x1_ASAP7_75t_L
    "the status flag clears at such a solve and in reset"
    {A1 solved A2 eco_status_unclamped B core_reset Y eco_status_clear}
  eco_status_next AOI21x1_ASAP7_75t_L
    "the status flag holds between solves"
    {A1 eco_status_saturated_n A2 solved_n B eco_status_clear Y eco_status_saturated_d}
  status_saturated_reg SDFHx1_ASAP7_75t_R
    "STATUS.saturated in the core, loaded with no_fit and offset_only"
    {D eco_status_saturated_d QN eco_status_saturated_n}
  eco_held_data INVx1_ASAP7_75t_L
    "the held word's new bit, loaded on the held register's gated clock"
    {A eco_status_saturated_n Y eco_held_saturated_d}
  u_ring_node.status_saturated_reg SDFHx1_ASAP7_75t_R
    "bit 99 of the status word held for the ring domain"
    {D eco_held_saturated_d QN eco_held_saturated_n}
  eco_copy_hold AO21x1_ASAP7_75t_L
    "the ring copy holds without a take and clears in either reset"
    {A1 take_n A2 eco_copy_saturated_n B copy_clear Y eco_copy_keep_n}
  eco_copy_next AOI21x1_ASAP7_75t_L
    "the ring copy loads the held bit at a take"
    {A1 eco_held_saturated_n A2 take B eco_copy_keep_n Y eco_copy_saturated_d}
  u_ring_node.copy_saturated_reg SDFHx1_ASAP7_75t_R
    "STATUS.saturated in the ring node"
    {D eco_copy_saturated_d QN eco_copy_saturated_n}
  eco_copy_value INVx1_ASAP7_75t_L
    "the ring copy's value"
    {A eco_copy_saturated_n Y eco_copy_saturated}
  eco_read_19 AO31x2_ASAP7_75t_L
    "bit 19 of a STATUS read"
    {A1 ring_read A2 status_address A3 eco_copy_saturated B ring_out_19 Y eco_ring_out_19_d}
}

# MOVED LOADS
# Pins of release 1.2 that leave their net for a new one. The START decode's
# other loads of command_code[1] are its own hold path and the scan chain.
set moved_loads {
  _85389_ B eco_start_code_n
  {ring_out_data\[19\]_reg} D eco_ring_out_19_d
}

# CLOCK LEAVES
# Each new register joins the leaf of the nearest register that has the clock
# of its reference: the same clock gate or port, and a port head only where
# the reference has one.
set clock_references {
  fit_saturated_reg                 u_back_end.u_regression.u_solve.overflow_reg
  status_saturated_reg              u_sequencer.captured_reg
  u_ring_node.status_saturated_reg  {status_held\[98\]_reg}
  u_ring_node.copy_saturated_reg    {u_ring_node.copy_flags\[14\]_reg}
}

# SCAN
# The ring_clk register joins chain 0, and each core_clk register a different
# one of the shortest core_clk chains, ahead of the chain's flop nearest to
# it. A link between leaves of different arrival gets its hold buffers in
# the hold passes.
set scan_chain_file $::env(ECO_CHAINS)

# SIGNATURES
# Pins of each signal net with the master, place and orientation of their
# cells, as in the flow's ECO stage, to find the nets whose wires must go.
proc net_signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set result [$net getName] [lsort $terms]
  }
  return $result
}

remove_fillers
set before [net_signatures $block]
set start_insts [$block getInsts]

# EDIT
proc net_of {name} {
  global block nets
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set added {}
foreach {name master function pins} $cells {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco edit: no master $master" }
  if {[$block findInst $name] ne "NULL"} { error "eco edit: $name is in the start database already" }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco edit: $master has no pin $pin" }
    $iterm connect [net_of $net]
  }
  lappend added $inst
  puts [format "eco cell: %-34s %-22s %s" $name $master $function]
}

foreach {name pin net} $moved_loads {
  set iterm [[$block findInst $name] findITerm $pin]
  puts "eco load: $name/$pin from [[$iterm getNet] getName] to $net"
  $iterm disconnect
  $iterm connect [net_of $net]
}

# PLACE
# A new cell starts at the mean of the cells that share its nets (clock and
# scan enable aside) and is then legalized on a free site, with every cell of
# release 1.2 locked.
proc mean_point {inst skip} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $skip} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} { error "eco edit: [$inst getName] shares no net with a placed cell" }
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    lassign [mean_point $inst {}] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Clock leaf of each new register
proc clock_class {net} {
  global clock_classes
  set leaf [$net getName]
  if {[dict exists $clock_classes $leaf]} { return [dict get $clock_classes $leaf] }
  set port_head 0
  while {1} {
    if {[string match *clock_port* [$net getName]]} { set port_head 1 }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} {
      set root "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root "gate [$inst getName]"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set clock_classes $leaf [list $root $port_head]
  return [list $root $port_head]
}

set clock_classes [dict create]
foreach {name reference} $clock_references {
  set inst [$block findInst $name]
  set class [clock_class [[[$block findInst $reference] findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach other $start_insts {
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$other getMaster] getName]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance >= $best_distance || [clock_class [$clock getNet]] ne $class} continue
    set best $other
    set best_distance $distance
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  puts [format "eco clock: %s on %s (%s), as %s at %.1f um" $name [$leaf getName] [lindex $class 0] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# Chains as the chain file of release 1.2 lists them, from scan_in to scan_out
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
      lappend chains [list $index $clock {}]
    } elseif {[string trim $line] ne ""} {
      set last [lindex $chains end]
      lset last 2 [concat [lindex $last 2] [list [string trim $line]]]
      lset chains end $last
    }
  }
  close $handle
  return $chains
}

# The register takes the scan input and scan enable of the flop ahead of
# which it goes, and drives that flop's SI from its QN net.
proc insert_scan {name index} {
  global block chains
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set entry [lindex $chains $index]
  set members [lindex $entry 2]
  set best 0
  set best_distance Inf
  set position 0
  foreach member $members {
    lassign [[$block findInst $member] getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  set next [$block findInst [lindex $members $best]]
  set next_si [$next findITerm SI]
  [$inst findITerm SI] connect [$next_si getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  lset entry 2 [linsert $members $best $name]
  lset chains $index $entry
  puts [format "eco scan: %s into chain %d ahead of %s (%.1f um), now %d flops" $name $index \
    [$next getName] [expr {$best_distance / 1000.0}] [llength [lindex $entry 2]]]
}

set chains [read_chains $scan_chain_file]
insert_scan u_ring_node.copy_saturated_reg 0
set used {}
foreach name {fit_saturated_reg status_saturated_reg u_ring_node.status_saturated_reg} {
  set shortest Inf
  foreach entry [lrange $chains 1 end] { set shortest [expr {min($shortest, [llength [lindex $entry 2]])}] }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set choice ""
  set choice_distance Inf
  foreach entry [lrange $chains 1 end] {
    lassign $entry index clock members
    if {[llength $members] != $shortest || $index in $used} continue
    foreach member $members {
      lassign [[$block findInst $member] getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $choice_distance} {
        set choice $index
        set choice_distance $distance
      }
    }
  }
  if {$choice eq ""} { error "eco edit: no chain left for $name" }
  insert_scan $name $choice
  lappend used $choice
}

set handle [open $out/scan_chains.txt w]
foreach entry $chains {
  lassign $entry index clock members
  puts $handle "chain $index $clock [llength $members] flops, first [lindex $members 0], last [lindex $members end]"
  foreach member $members { puts $handle "  $member" }
}
close $handle

global_connect
detailed_placement
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

set report [open $out/1_edit_cells.txt w]
foreach {name master function pins} $cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend joined "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report [format "%s %s %.3f %.3f {%s} {%s}" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    $function [join $joined " "]]
}
close $report

# ROUTE
# Only the nets whose pins changed lose their wires, and global_route routes
# them alone, since it skips every net that has a detailed wire.
set after [net_signatures $block]
set touched {}
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend touched $name }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco edit: [llength $added] cells added, [llength $touched] nets touched: [lsort $touched]"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/1_edit_congestion.rpt
detailed_route -output_drc $out/1_edit_drc.rpt -droute_end_iter 64 -save_guide_updates
set violations [drt::detailed_route_num_drvs]
if {$violations} { error "eco edit: $violations violations after routing, see $out/1_edit_drc.rpt" }

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_route.odb
