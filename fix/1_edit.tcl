source flow/settings.tcl
set out $::env(FIX_FLOW)

# The final database of release 1.4, as make rebuilds it
read_db $::env(FIX_START)
source flow/libraries.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# NETLIST QUERIES
# Names in the database escape the brackets of a bus bit.
proc bare {name} {
  return [string map {\\ {}} $name]
}

proc register {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "fix edit: no register $name" }
  return $inst
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "fix edit: [bare [$inst getName]]/$pin has no net" }
  return [$iterm getNet]
}

# The cell that drives a net, or none for a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend result $iterm }
  }
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# First cell ahead of a net that is not a buffer
proc source_cell {net} {
  set inst [driver $net]
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver [net_of $inst A]]
  }
  return $inst
}

# Registers whose outputs reach a net through logic alone
proc support {net} {
  set seen [dict create]
  set registers [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {$inst eq ""} continue
    if {[is_register $inst]} {
      dict set registers [bare [$inst getName]] 1
      continue
    }
    foreach iterm [inputs $inst] { lappend pending [$iterm getNet] }
  }
  return [lsort [dict keys $registers]]
}

# Nets that a net reaches through up to depth cells, nearest first
proc fanout_nets {net depth} {
  set found {}
  set level [list $net]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
        set output [output_net $inst]
        if {$output eq "" || $output in $found} continue
        lappend found $output
        lappend next $output
      }
    }
    set level $next
  }
  return $found
}

# LOGIC VALUES
# A net's value from the QN outputs of the registers behind it, by the
# Liberty functions of the cells between. Tables list a net's value for
# every assignment of its registers, the first register as the lowest bit.
proc pin_function {master pin} {
  global functions
  if {![info exists functions($master/$pin)]} {
    set port [lindex [get_lib_pins */$master/$pin] 0]
    if {$port eq ""} { error "fix edit: no Liberty pin $master/$pin" }
    set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [$port function] {$value(&)}]
    set functions($master/$pin) [string map {* && + ||} $text]
  }
  return $functions($master/$pin)
}

proc value {net state} {
  set inst [driver $net]
  if {$inst eq ""} { error "fix edit: the value of [bare [$net getName]] depends on a port" }
  set name [bare [$inst getName]]
  if {[is_register $inst]} {
    if {![dict exists $state $name]} { error "fix edit: the value of [bare [$net getName]] depends on $name" }
    return [dict get $state $name]
  }
  foreach iterm [inputs $inst] {
    set value([[$iterm getMTerm] getName]) [value [$iterm getNet] $state]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set pin [[$iterm getMTerm] getName] }
  }
  return [expr [pin_function [[$inst getMaster] getName] $pin]]
}

proc states {registers} {
  set result {}
  for {set code 0} {$code < (1 << [llength $registers])} {incr code} {
    set state [dict create]
    set bit 0
    foreach name $registers {
      dict set state $name [expr {($code >> $bit) & 1}]
      incr bit
    }
    lappend result $state
  }
  return $result
}

proc truth_table {net registers} {
  return [lmap state [states $registers] { value $net $state }]
}

proc inverse {table} {
  return [lmap entry $table { expr {!$entry} }]
}

# CONFIGURATION LOAD
# Every configuration register loads through an AO21 mux whose select comes
# from one AND2 of command_take and the idle run state, through a buffer
# tree that has no other loads.
set config_pattern {^(u_sequencer\.)?config_(two_pass|(lo|origin|step|recip)\[[0-9]+\])_reg$}
set config_registers {}
foreach inst [$block getInsts] {
  if {[regexp $config_pattern [bare [$inst getName]]] && [is_register $inst]} { lappend config_registers $inst }
}
if {[llength $config_registers] != 143} { error "fix edit: [llength $config_registers] configuration registers, not 143" }

set roots {}
set muxes {}
foreach inst $config_registers {
  set mux [driver [net_of $inst D]]
  lappend muxes $mux
  foreach iterm [inputs $mux] {
    set cell [source_cell [$iterm getNet]]
    if {$cell ne "" && [string match AND2* [[$cell getMaster] getName]]} { lappend roots $cell }
  }
}
set roots [lsort -unique $roots]
if {[llength $roots] != 1} { error "fix edit: the configuration muxes have [llength $roots] AND2 roots" }
set load_root [lindex $roots 0]
set load_net [output_net $load_root]

set tree_loads {}
set pending [list $load_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    } else {
      lappend tree_loads $inst
    }
  }
}
set mux_inputs $muxes
foreach mux $muxes {
  foreach iterm [inputs $mux] { lappend mux_inputs [driver [$iterm getNet]] }
}
foreach inst $tree_loads {
  if {$inst ni $mux_inputs} { error "fix edit: the load select also reaches [bare [$inst getName]]" }
}

set idle_pin ""
set take_pin ""
foreach iterm [inputs $load_root] {
  set registers [support [$iterm getNet]]
  if {[llength [lsearch -all -inline -not -regexp $registers {^u_sequencer\.run_state\[[0-9]+\]_reg$}]] == 0} {
    set idle_pin $iterm
  } else {
    set take_pin $iterm
  }
}
if {$idle_pin eq "" || $take_pin eq ""} { error "fix edit: [bare [$load_root getName]] is not command_take and the idle state" }
set idle_net [$idle_pin getNet]
set run_state [support $idle_net]
puts "fix edit: configuration select [bare [$load_net getName]] from [bare [$load_root getName]],\
  [llength $tree_loads] mux pins, take on pin [[$take_pin getMTerm] getName] from [support [$take_pin getNet]]"

# Data clock gate of the configuration registers
set gates {}
foreach inst $config_registers {
  set cell [driver [net_of $inst CLK]]
  while {$cell ne "" && ![string match ICG* [[$cell getMaster] getName]]} {
    set cell [driver [net_of $cell A]]
  }
  if {$cell eq ""} { error "fix edit: [bare [$inst getName]] has no clock gate" }
  lappend gates $cell
}
set gates [lsort -unique $gates]
set data_gate [lindex $gates 0]
if {[llength $gates] != 1 || ![string match u_sequencer.u_data_gate* [bare [$data_gate getName]]]} {
  error "fix edit: the configuration registers are clocked through [lmap gate $gates { bare [$gate getName] }]"
}
set data_enable [net_of $data_gate ENA]
puts "fix edit: data clock gate [bare [$data_gate getName]], enable [bare [$data_enable getName]]"

# CAPTURE FLAGS
set capture_start [register capture_start_reg]
set capturing [register capturing_reg]
set capturing_last [register u_sequencer.capturing_last_reg]
set busy_registers [lmap inst [list $capture_start $capturing $capturing_last] { bare [$inst getName] }]

# Nets that carry capturing alone, and the pins among their loads that read
# it for STATUS bit 0 and for the command decode
set capturing_nets [list [net_of $capturing QN]]
foreach net [fanout_nets [net_of $capturing QN] 3] {
  if {[support $net] eq [list capturing_reg]} { lappend capturing_nets $net }
}
set status_pin ""
set decode_pin ""
set status_mux [driver [net_of [register {status_held[84]_reg}] D]]
foreach net $capturing_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $status_mux} { lappend status_pin $iterm }
    foreach other [inputs $inst] {
      if {[support [$other getNet]] eq [list u_sequencer.command_pending_reg]} { lappend decode_pin $iterm }
    }
  }
}
if {[llength $status_pin] != 1 || [llength $decode_pin] != 1} {
  error "fix edit: [llength $status_pin] status pins and [llength $decode_pin] decode pins read capturing"
}
foreach iterm [list $status_pin $decode_pin] {
  if {[truth_table [$iterm getNet] capturing_reg] ne {1 0}} {
    error "fix edit: [bare [[$iterm getInst] getName]] reads capturing inverted"
  }
}
set decode [$decode_pin getInst]
puts "fix edit: capturing read by [bare [$status_mux getName]]/[[$status_pin getMTerm] getName] for STATUS bit 0\
  and [bare [$decode getName]]/[[$decode_pin getMTerm] getName] in the decode"

# SPARES
proc family {master} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> name]} { return $master }
  return $name
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_tie_net $net]} { return 0 }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_tie_* $name] && [is_free $inst]} { lappend free $inst }
}
puts "fix edit: [llength $free] free spares"

# The nearest free spare of a kind to the mean of the cells on its nets
# takes the pins. odb refuses to change a pin of a dont_touch cell
# (ODB-0370), so the spare loses the mark, as in spare/metal_fix.tcl.
proc take_spare {kind function pins} {
  global free units taken
  set sx 0.0
  set sy 0.0
  set count 0
  foreach {pin net} $pins {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  set x [expr {$sx / $count}]
  set y [expr {$sy / $count}]
  set best ""
  set best_distance Inf
  foreach inst $free {
    if {[family [[$inst getMaster] getName]] ne $kind} continue
    lassign [centre $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "fix edit: no free $kind spare" }
  set free [lsearch -all -inline -not -exact $free $best]
  $best setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$best findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  lappend taken [list $best $function]
  puts [format "fix spare: %-22s %-20s %5.1f um from its nets, %s" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / $units}] $function]
  return $best
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "fix edit: net $name is in the start database already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc move_pin {iterm net} {
  puts "fix load: [bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]\
    from [bare [[$iterm getNet] getName]] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# SIGNATURES
# Pins of each signal net with the footprint, place and orientation of their
# cells, as in the flow's ECO stage, so that a flavour swap alone leaves a
# net's wires as they are.
proc net_signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set result [$net getName] [lsort $terms]
  }
  return $result
}

proc places {block} {
  set result {}
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
    lappend result [list [$inst getName] $footprint [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $result]
}

set before [net_signatures $block]
set placed [places $block]
set taken {}

# EDIT
# capture_busy is a NAND3 of the three flags' QN outputs. It takes the place
# of capturing in STATUS bit 0 and in the term of the decode that both
# accept_capture and accept_start share.
set busy [new_net fix_capture_busy]
move_pin $status_pin $busy
move_pin $decode_pin $busy
take_spare NAND3 "capture_busy = capture_start | capturing | capturing_last" [list \
  A [net_of $capture_start QN] B [net_of $capturing QN] C [net_of $capturing_last QN] Y $busy]

# The decode's own accept_start and accept_capture, found by their function
# among the nets after the shared term, with capture_busy in them now
set start_registers [concat [list u_sequencer.command_pending_reg {u_sequencer.command_code[1]_reg} \
  u_sequencer.captured_reg] $run_state $busy_registers]
set capture_registers [concat [list u_sequencer.command_pending_reg {u_sequencer.command_code[0]_reg}] \
  $run_state $busy_registers]

proc decode_table {registers code_register with_captured} {
  global idle_net busy_registers
  set table {}
  foreach state [states $registers] {
    set idle_flags 1
    foreach name $busy_registers { set idle_flags [expr {$idle_flags && [dict get $state $name]}] }
    set accept [expr {![dict get $state u_sequencer.command_pending_reg] && ![dict get $state $code_register] && \
      [value $idle_net $state] && $idle_flags}]
    if {$with_captured} { set accept [expr {$accept && ![dict get $state u_sequencer.captured_reg]}] }
    lappend table $accept
  }
  return $table
}

proc find_decode {name registers code_register with_captured} {
  global decode
  set expected [decode_table $registers $code_register $with_captured]
  foreach net [fanout_nets [output_net $decode] 3] {
    set found [support $net]
    if {$code_register ni $found} continue
    set outside 0
    foreach register $found { if {$register ni $registers} { set outside 1 } }
    if {$outside} continue
    set table [truth_table $net $registers]
    if {$table eq $expected} { return [list $net 1] }
    if {$table eq [inverse $expected]} { return [list $net 0] }
  }
  error "fix edit: no net of the decode computes $name"
}

lassign [find_decode accept_start $start_registers {u_sequencer.command_code[1]_reg} 1] start_net start_high
lassign [find_decode accept_capture $capture_registers {u_sequencer.command_code[0]_reg} 0] capture_net capture_high
puts "fix edit: accept_start on [bare [$start_net getName]] ([expr {$start_high ? {high} : {low}}]),\
  accept_capture on [bare [$capture_net getName]] ([expr {$capture_high ? {high} : {low}}])"

# The configuration loads on accept_start in place of command_take & ~running.
# The select is taken from the decode's own accept_start, with its
# ~capture_busy term. Without it the select differs from the RTL's wherever
# captured and capture_busy are both set, which never happens but which the
# equivalence check does not rule out, so it fails on all 143 registers.
# The root AND2 keeps the idle state on its other pin, which accept_start
# implies.
if {$start_high} {
  set accept_start $start_net
  move_pin $take_pin $accept_start
} else {
  set accept_start [new_net fix_accept_start]
  move_pin $take_pin $accept_start
  take_spare INV "accept_start from the decode's active-low term" [list A $start_net Y $accept_start]
}

# The data clock gate passes the edge of accept_start too.
set gate_enable [new_net fix_data_enable]
move_pin [$data_gate findITerm ENA] $gate_enable
take_spare OR2 "data clock enable with accept_start" [list A $data_enable B $accept_start Y $gate_enable]

# CHECK
# The select of every configuration mux is now accept_start, and STATUS bit
# 0 reads capture_busy.
if {[truth_table $load_net $start_registers] ne [decode_table $start_registers {u_sequencer.command_code[1]_reg} 1]} {
  error "fix edit: the configuration select is not accept_start"
}
if {[truth_table [$status_pin getNet] $busy_registers] ne {1 1 1 1 1 1 1 0}} {
  error "fix edit: STATUS bit 0 does not read capture_busy"
}
puts "fix edit: configuration select is accept_start, STATUS bit 0 and the decode read capture_busy"

# SYNCHRONIZER FLOPS
# Every first stage, and the flop whose D it reaches through inverters and
# buffers, goes back to LVT of its own footprint. dont_touch keeps repair
# from resizing them again.
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match *first_stage_reg [bare [$inst getName]]] && [is_register $inst]} { lappend first_stages $inst }
}
set synchronizers {}
foreach first $first_stages {
  set seconds {}
  set pending [list [net_of $first QN]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend seconds $inst
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend pending [output_net $inst]
      }
    }
  }
  if {[llength $seconds] != 1} { error "fix edit: [bare [$first getName]] reaches [llength $seconds] second stages" }
  lappend synchronizers $first [lindex $seconds 0]
}
if {[llength $synchronizers] != 16} { error "fix edit: [llength $synchronizers] synchronizer flops, not 16" }

set swapped {}
foreach inst $synchronizers {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L flavour]} {
    $inst swapMaster [$db findMaster $flavour]
    lappend swapped $inst
  }
  $inst setDoNotTouch 1
  puts "fix flop: [bare [$inst getName]] $master -> [[$inst getMaster] getName]"
}
puts "fix edit: [llength $swapped] of 16 synchronizer flops swapped to LVT"

if {[places $block] ne $placed} { error "fix edit: the edit placed, moved or removed a cell" }

# RECORD
set report [open $out/fix_cells.txt w]
foreach entry $taken {
  lassign $entry inst function
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend joined "[[$iterm getMTerm] getName]=[bare [[$iterm getNet] getName]]"
    }
  }
  lassign [centre $inst] x y
  puts $report [format "%s %s %.3f %.3f {%s} {%s}" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $units}] [expr {$y / $units}] $function [join $joined " "]]
}
foreach inst $swapped {
  puts $report [format "%s %s resized" [bare [$inst getName]] [[$inst getMaster] getName]]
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
set handle [open $out/fix_nets.txt w]
foreach name $touched { puts $handle $name }
close $handle
puts "fix edit: [llength $taken] spares taken, [llength $touched] nets touched: [lsort $touched]"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/1_edit_congestion.rpt
detailed_route -output_drc $out/1_edit_drc.rpt -droute_end_iter 64 -save_guide_updates
set violations [drt::detailed_route_num_drvs]
if {$violations} { error "fix edit: $violations violations after routing, see $out/1_edit_drc.rpt" }
if {[places $block] ne $placed} { error "fix edit: routing placed, moved or removed a cell" }

write_db $out/6_route.odb
write_def $out/6_route.def
