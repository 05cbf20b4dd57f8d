# ORDER
# Chain 0 holds the ring_clk flops and chains 1 to 7 the core_clk flops, cut
# into equal shares of one serpentine walk over the core.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 0.27]
set strip [expr {20 * $row_height}]

# Source of a net through buffers, inverters and clock gates: a port name, or
# the instance that drives it.
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
}

# FLOPS BY CLOCK
set flops [dict create core_clk {} ring_clk {}]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || ![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] has no clock from core_clk or ring_clk"
  }
  dict lappend flops $clock $inst
  dict set domain $inst $clock
}

# A synchronizer's first stage takes its D from the other clock or from an
# asynchronous port, with nothing but buffers and inverters between.
proc first_stage {inst} {
  global domain async_ports
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} { return [expr {$source in $async_ports}] }
  if {$kind eq "inst" && [dict exists $domain $source]} {
    return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
  }
  return 0
}

# Strips of 20 rows from south to north, each walked west to east or back.
proc serpentine {insts} {
  global strip
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $y $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

set chains [list [serpentine [dict get $flops ring_clk]]]
set core_flops [serpentine [dict get $flops core_clk]]
set total [llength $core_flops]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set first [expr {($chain - 1) * $total / ($scan_chains - 1)}]
  set last [expr {$chain * $total / ($scan_chains - 1) - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# STITCH
# SDFH has only QN, so the shifted data inverts at every flop. The chain
# report lists each chain in shift order for the flush test.
set report [open $::env(BUILD)/scan_chains.txt w]
set index 0
foreach chain $chains {
  # A chain never ends on a synchronizer's first stage: such a flop moves to
  # the chain's head.
  set moved 0
  while {[first_stage [lindex $chain end]] && $moved < [llength $chain]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
  }
  set previous [$block findNet "scan_in\[$index\]"]
  foreach inst $chain {
    set serial_in [$inst findITerm SI]
    if {[$serial_in getNet] ne "NULL"} { $serial_in disconnect }
    $serial_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out is tied low in the RTL, through a port buffer: that buffer now
  # takes the chain's last QN.
  set port_net [$block findNet "scan_out\[$index\]"]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "scan stitch: scan_out\[$index\] has no driving cell" }
  set buffer_input [lindex [lmap iterm [$buffer getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$index == 0 ? "ring_clk" : "core_clk"}]
  puts $report "chain $index $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan stitch: chain $index, $clock, [llength $chain] flops"
  incr index
}
close $report
