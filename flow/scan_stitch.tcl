# ORDER
# Chain 0 holds the ring_clk flops and chains 1 to 7 the core_clk flops, cut
# into equal shares of one walk: a serpentine over the core at placement,
# and leaf by leaf after the clock tree.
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

# Nearest neighbour walk from a point; returns the items in walk order and
# the last point. Each item is {x y payload}.
proc nearest_walk {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y payload
    lappend ordered $payload
    set items [lreplace $items $best $best]
  }
  return [list $ordered $x $y]
}

# After the tree, flops are taken leaf by leaf, and the leaves from the
# latest clock arrival at FF to the earliest, in bands of scan_band ps. A
# link inside a leaf has no skew to speak of, and a link between leaves runs
# from a later clock to an earlier one, or within one band, so that shift
# needs little hold repair. Within a band the leaves, and within a leaf the
# flops, follow the nearest neighbour.
proc leaf_order {insts} {
  global block scan_band
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrival [get_full_name [$pin instance]] [expr {[dict get $corners FF] * 1e12}]
    }
  }
  set leaves [dict create]
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrival $name]} { error "scan stitch: $name has no clock arrival" }
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves $leaf [list $inst [dict get $arrival $name]]
  }
  set latest -Inf
  set summary {}
  dict for {leaf members} $leaves {
    set sum 0.0
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member inst time
      set sum [expr {$sum + $time}]
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $members]
    set mean [expr {$sum / $count}]
    set latest [expr {max($latest, $mean)}]
    lappend summary [list $leaf $mean [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set bands [dict create]
  foreach item $summary {
    lassign $item leaf mean x y
    dict lappend bands [expr {int(($latest - $mean) / $scan_band)}] [list $x $y $leaf]
  }
  set ordered {}
  set x 0
  set y 0
  foreach band [lsort -integer [dict keys $bands]] {
    lassign [nearest_walk [dict get $bands $band] $x $y] walk x y
    foreach leaf $walk {
      set points [lmap member [dict get $leaves $leaf] {
        set inst [lindex $member 0]
        concat [$inst getLocation] $inst
      }]
      lassign [nearest_walk $points $x $y] flops x y
      lappend ordered {*}$flops
    }
  }
  puts [format "scan stitch: %d leaves in %d bands of %.1f ps from %.1f ps at FF" \
    [dict size $leaves] [dict size $bands] $scan_band $latest]
  return $ordered
}

set order [expr {$scan_order eq "leaf" ? "leaf_order" : "serpentine"}]
set chains [list [$order [dict get $flops ring_clk]]]
set core_flops [$order [dict get $flops core_clk]]
set total [llength $core_flops]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set first [expr {($chain - 1) * $total / ($scan_chains - 1)}]
  set last [expr {$chain * $total / ($scan_chains - 1) - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# LOGIC GUARD
# Source of every input pin other than scan, clock and buffer pins, through
# buffers. Stitching may move SI pins and scan_out only, so these sources
# must be the same before and after it.
proc logic_sources {} {
  global block
  set result [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB|TAP|FILL|DECAP|TIE)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK clk}} continue
      set net [$iterm getNet]
      set source open
      while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
          set source "port [[lindex [$net getBTerms] 0] getName]"
          break
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
          set source undriven
          break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set net [[[$driver getInst] findITerm A] getNet]
          continue
        }
        set source [expr {[string match TIE* $master] ? $master : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        break
      }
      dict set result "[$inst getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $result
}
set sources_before [logic_sources]

# STITCH
# Net that feeds a chain's head: the scan_in port's own net, or after
# buffer_ports the output of its port buffer.
proc chain_head {index} {
  global block
  set net [$block findNet "scan_in\[$index\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return $net
}

# Buffer input that takes a chain's tail: the buffer nearest the chain on the
# way back from the scan_out port, through buffers that drive nothing else.
# In the RTL that buffer holds the port low. A repair buffer that also drives
# logic ends the way back, since moving its input would cut that logic off.
proc chain_tail {index} {
  global block
  set net [$block findNet "scan_out\[$index\]"]
  set pin ""
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || $loads > 1} break
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} { error "scan stitch: scan_out\[$index\] has no driving buffer" }
  return $pin
}

# SDFH has only QN, so the shifted data inverts at every flop. The chain
# report lists each chain in shift order for the flush test.
set report [open $::env(BUILD)/$scan_chain_file w]
set index 0
set emptied {}
foreach chain $chains {
  # A chain never ends on a synchronizer's first stage: the last flop that
  # is none moves to the end.
  if {[first_stage [lindex $chain end]]} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $chain $position]]} break
    }
    if {$position < 0} { error "scan stitch: chain $index holds only first stages" }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }

  set previous [chain_head $index]
  foreach inst $chain {
    set serial_in [$inst findITerm SI]
    set old [$serial_in getNet]
    if {$old ne "NULL"} {
      $serial_in disconnect
      lappend emptied $old
    }
    $serial_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set tail [chain_tail $index]
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old ne "NULL"} { lappend emptied $old }

  set clock [expr {$index == 0 ? "ring_clk" : "core_clk"}]
  puts $report "chain $index $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan stitch: chain $index, $clock, [llength $chain] flops"
  incr index
}
close $report

# LEFTOVERS
# Tie cells that held the ports low, and buffers that repair had put on the
# old links, lose their last load: they go, back to the first cell that still
# drives something.
set removed 0
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[$net getBTerms] ne "" } continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|HB|TIE)} $master]} continue
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend emptied [$input getNet] }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan stitch: $removed cells without a load removed"

set changed {}
dict for {pin source} [logic_sources] {
  if {[dict get $sources_before $pin] ne $source} { lappend changed "$pin from [dict get $sources_before $pin] to $source" }
}
if {[llength $changed]} {
  error "scan stitch: [llength $changed] logic inputs changed their source, first [lindex $changed 0]"
}
puts "scan stitch: sources of [dict size $sources_before] logic inputs unchanged"
