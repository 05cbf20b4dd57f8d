# M8 SUPPLY STRAPS OVER THE SRAMS
# Each SRAM's grid rises to M8 only where an M8 strap of the core grid
# crosses it: through the M7 straps over a 128x64 SRAM, through M5-to-M8 via
# stacks over a bank. With VDD straps alone, a zoom buffer's VSS risers met
# one M8 strap at their south end and read 2.0% of drop at 1,228.80 MHz.
# One more strap of each net goes on M8 over each SRAM wherever its risers
# are more than 5 um from a crossing of that net, at their far end or midway
# between two crossings. It joins the risers and the M9 straps of its net
# over the SRAM or within half their pitch of it, with the vias that the
# grid already uses. The straps are drawn before placement, so the router
# keeps the signal wires clear of the bank stacks on M6 and M7.
set block [ord::get_db_block]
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

set half [ord::microns_to_dbu 0.8]
set clearance [ord::microns_to_dbu 0.4]
set reach [ord::microns_to_dbu 5.0]
set m9_reach [ord::microns_to_dbu [expr {[lindex $m9_strap 1] / 2}]]
set added 0
foreach {name other_name} {VDD VSS VSS VDD} {
  set net [$block findNet $name]
  set other [$block findNet $other_name]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]

    # RISERS
    # x of each riser and the span it covers.
    set risers {}
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      foreach box [net_shapes $net M7] {
        if {[inside $box $macro]} { lappend risers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] }
      }
      set vias [list $m7_via]
    } else {
      set columns [lsort -unique -integer [lmap box [net_shapes $net VIA56_7_1_78_78] {
        expr {[inside $box $macro] ? ([$box xMin] + [$box xMax]) / 2 : -1}
      }]]
      foreach box [net_shapes $net M5] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[inside $box $macro] && $x in $columns} { lappend risers [list $x [$box yMin] [$box yMax]] }
      }
      set vias $stack_vias
    }
    if {![llength $risers]} continue
    set west [tcl::mathfunc::min {*}[lmap riser $risers { lindex $riser 0 }]]
    set east [tcl::mathfunc::max {*}[lmap riser $risers { lindex $riser 0 }]]
    set low [tcl::mathfunc::max [$macro yMin] [tcl::mathfunc::min {*}[lmap riser $risers { lindex $riser 1 }]]]
    set high [tcl::mathfunc::min [$macro yMax] [tcl::mathfunc::max {*}[lmap riser $risers { lindex $riser 2 }]]]

    # CROSSINGS
    set crossings {}
    foreach box [net_shapes $net M8] {
      if {[$box yMax] > $low && [$box yMin] < $high && [$box xMin] <= $west && [$box xMax] >= $east} {
        lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set crossings [lsort -integer $crossings]
    set candidates [list [expr {$low + $half}] [expr {$high - $half}]]
    foreach a [lrange $crossings 0 end-1] b [lrange $crossings 1 end] {
      lappend candidates [expr {($a + $b) / 2}]
    }

    # M9 STRAPS
    # Those over the SRAM or within half their pitch of it.
    set m9 {}
    set x0 [expr {$west - $half}]
    set x1 [expr {$east + $half}]
    foreach box [net_shapes $net M9] {
      if {[$box xMax] > [$macro xMin] - $m9_reach && [$box xMin] < [$macro xMax] + $m9_reach} {
        lappend m9 [expr {([$box xMin] + [$box xMax]) / 2}]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
      }
    }

    # STRAPS
    # Where another M8 shape is in the way, the strap moves by whole M6
    # pitches of 0.54 um, up to 5.4 um either way. It keeps 0.4 um from the
    # M8 shapes beside it, except those of its own net that it overlaps.
    set shifts {0}
    for {set step 1} {$step <= 10} {incr step} { lappend shifts [expr {$step * 540}] [expr {-$step * 540}] }
    foreach centre $candidates {
    foreach shift $shifts {
      set y [expr {$centre + $shift}]
      if {$y - $half < $low || $y + $half > $high} continue
      set distance 1e12
      foreach crossing $crossings { set distance [expr {min($distance, abs($crossing - $y))}] }
      if {$distance <= $reach} continue
      set blocked 0
      foreach box [concat [net_shapes $other M8] [net_shapes $net M8]] {
        if {[$box xMin] - $clearance >= $x1 || [$box xMax] + $clearance <= $x0} continue
        if {[$box yMin] - $clearance >= $y + $half || [$box yMax] + $clearance <= $y - $half} continue
        set overlap [expr {[$box yMin] < $y + $half && [$box yMax] > $y - $half}]
        if {$overlap && [[$box getSWire] getNet] eq $net} continue
        set blocked 1
        break
      }
      if {$blocked} continue

      set joined {}
      foreach riser $risers {
        lassign $riser x riser_low riser_high
        if {$y - $half >= $riser_low && $y + $half <= $riser_high} { lappend joined $x }
      }
      if {![llength $joined]} continue
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      foreach x $joined {
        foreach via $vias { odb::dbSBox_create $wire $via $x $y STRIPE }
      }
      foreach x $m9 { odb::dbSBox_create $wire $m9_via $x $y STRIPE }
      lappend crossings $y
      puts [format "supply straps: %s on M8 at y %.3f um over %s, %d risers and %d M9 straps joined" \
        $name [ord::dbu_to_microns $y] [$inst getName] [llength $joined] [llength $m9]]
      incr added
      break
    }
    }
  }
}
puts "supply straps: $added added"
