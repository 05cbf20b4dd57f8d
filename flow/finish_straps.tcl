# M8 SUPPLY STRAPS OVER THE SRAMS
# Each SRAM's grid rises to M8 only where a VDD M8 strap of the core grid
# crosses it: through the M7 straps over a 128x64 SRAM, through M5-to-M8 via
# stacks over a bank. Sign-off read up to 2.10% of VDD drop in the SRAMs,
# 10 um from the nearest crossing. One more VDD strap on M8 goes over each
# SRAM wherever its risers are more than 5 um from a crossing, at their far
# end or midway between two crossings, and joins them and the M9 straps
# nearby with the vias that the grid already uses.
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set m8 [[$block getTech] findLayer M8]
set m9_via [$block findVia via8_9_1600_1600_14_14_114_114]
set m7_via [$block findVia via7_8_544_1600_21_7_78_78]
set stack_vias [lmap name {VIA56_7_1_78_78 via6_7_120_1600_7_1_78_78 via7_8_120_1600_7_1_78_78} { $block findVia $name }]
foreach via [concat $m9_via $m7_via $stack_vias] {
  if {$via eq "NULL"} { error "supply straps: a via of the grid is missing" }
}

proc net_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[[$box getBlockVia] getName] eq $layer} { lappend shapes $box }
      } elseif {[[$box getTechLayer] getName] eq $layer} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

proc inside {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]}
}

# Signal wires on M6 and M7 over the banks, as {xMin yMin xMax yMax}, read
# segment by segment from the routing with half a wire width (and any via
# pad) around each point.
proc bank_signal_shapes {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram7_128x64"} { lappend banks [$inst getBBox] }
  }
  set bloat [ord::microns_to_dbu 0.05]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last ""
        continue
      }
      if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} continue
      lassign [$decoder getPoint] x y
      if {$layer in {M6 M7}} {
        lassign [expr {$last eq "" ? [list $x $y] : $last}] lx ly
        set rect [list [expr {min($x, $lx) - $bloat}] [expr {min($y, $ly) - $bloat}] \
                       [expr {max($x, $lx) + $bloat}] [expr {max($y, $ly) + $bloat}]]
        foreach bank $banks {
          if {[lindex $rect 2] >= [$bank xMin] && [lindex $rect 0] <= [$bank xMax] && \
              [lindex $rect 3] >= [$bank yMin] && [lindex $rect 1] <= [$bank yMax]} {
            lappend found $rect
            break
          }
        }
      }
      set last [list $x $y]
    }
  }
  return $found
}
set bank_signals [bank_signal_shapes $block]

set half [ord::microns_to_dbu 0.8]
set pad_reach [ord::microns_to_dbu 0.35]
set clearance [ord::microns_to_dbu 0.4]
set reach [ord::microns_to_dbu 5.0]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]

  # RISERS
  # x of each riser, its via list, and the span they cover.
  set risers {}
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    foreach box [net_shapes $vdd M7] {
      if {[inside $box $macro]} { lappend risers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] }
    }
    set vias [list $m7_via]
    set signals {}
  } else {
    set columns [lsort -unique -integer [lmap box [net_shapes $vdd VIA56_7_1_78_78] {
      expr {[inside $box $macro] ? ([$box xMin] + [$box xMax]) / 2 : -1}
    }]]
    foreach box [net_shapes $vdd M5] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[inside $box $macro] && $x in $columns} { lappend risers [list $x [$box yMin] [$box yMax]] }
    }
    set vias $stack_vias
    set signals $bank_signals
  }
  if {![llength $risers]} continue
  set west [tcl::mathfunc::min {*}[lmap riser $risers { lindex $riser 0 }]]
  set east [tcl::mathfunc::max {*}[lmap riser $risers { lindex $riser 0 }]]
  set low [tcl::mathfunc::max [$macro yMin] [tcl::mathfunc::min {*}[lmap riser $risers { lindex $riser 1 }]]]
  set high [tcl::mathfunc::min [$macro yMax] [tcl::mathfunc::max {*}[lmap riser $risers { lindex $riser 2 }]]]

  # CROSSINGS
  set crossings {}
  foreach box [net_shapes $vdd M8] {
    if {[$box yMax] > $low && [$box yMin] < $high && [$box xMin] <= $west && [$box xMax] >= $east} {
      lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set crossings [lsort -integer $crossings]
  set candidates [list [expr {$low + $half}] [expr {$high - $half}]]
  foreach a [lrange $crossings 0 end-1] b [lrange $crossings 1 end] {
    lappend candidates [expr {($a + $b) / 2}]
  }

  # STRAPS
  # Where signal wires block a place, the strap moves by whole M6 pitches of
  # 0.54 um, up to 3.24 um either way.
  set shifts {0}
  foreach step {1 2 3 4 5 6} { lappend shifts [expr {$step * 540}] [expr {-$step * 540}] }
  foreach centre $candidates {
  foreach shift $shifts {
    set y [expr {$centre + $shift}]
    if {$y - $half < $low || $y + $half > $high} continue
    set distance 1e12
    foreach crossing $crossings { set distance [expr {min($distance, abs($crossing - $y))}] }
    if {$distance <= $reach} continue
    set blocked 0
    foreach box [net_shapes $vss M8] {
      if {[$box yMin] - $clearance < $y + $half && [$box yMax] + $clearance > $y - $half} { set blocked 1 }
    }
    if {$blocked} continue
    set x0 [expr {$west - $half}]
    set x1 [expr {$east + $half}]
    set m9 {}
    foreach box [net_shapes $vdd M9] {
      if {[$box xMax] > [$macro xMin] - $reach && [$box xMin] < [$macro xMax] + $reach} {
        lappend m9 [expr {([$box xMin] + [$box xMax]) / 2}]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
      }
    }
    set wire ""
    set joined 0
    foreach riser $risers {
      lassign $riser x riser_low riser_high
      if {$y - $half < $riser_low || $y + $half > $riser_high} continue
      # A via stack through M6 and M7 stays clear of the signal wires there.
      set free 1
      foreach rect $signals {
        lassign $rect sx0 sy0 sx1 sy1
        if {$sx0 < $x + $pad_reach && $sx1 > $x - $pad_reach && $sy0 < $y + $half && $sy1 > $y - $half} { set free 0; break }
      }
      if {!$free} continue
      if {$wire eq ""} {
        set wire [odb::dbSWire_create $vdd ROUTED]
        odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      }
      foreach via $vias { odb::dbSBox_create $wire $via $x $y STRIPE }
      incr joined
    }
    if {!$joined} continue
    foreach x $m9 { odb::dbSBox_create $wire $m9_via $x $y STRIPE }
    lappend crossings $y
    puts [format "supply straps: VDD on M8 at y %.3f um over %s, %d risers and %d M9 straps joined" \
      [ord::dbu_to_microns $y] [$inst getName] $joined [llength $m9]]
    incr added
    break
  }
  }
}
puts "supply straps: $added added"
