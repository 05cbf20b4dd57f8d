source flow/settings.tcl
set out $::env(BUILD)

read_db $::env(LANDING_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY STACKS
# The M8 straps that the grid stage adds over the banks stand on stacks of
# three vias (V5, V6 and V7 arrays) with no landing shape of their own. On
# M6 the V5 pad (0.046 x 0.522 um) and the V6 pad (0.054 x 0.500 um) cross,
# and the kit's rule M6.AUX.3 (M6 may not bend) takes the four inner corners
# of each cross as bends. Each stack whose pads on a layer cross, and that
# no other shape of its net on that layer covers, gets one DRCFILL rectangle
# over the pads, as pdngen draws in its own stacks.
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc covers {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner u0 v0 u1 v1
  expr {$x0 <= $u0 && $y0 <= $v0 && $x1 >= $u1 && $y1 >= $v1}
}

set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Vias by origin, and the plain shapes by layer
  set stacks [dict create]
  set plain [dict create]
  set target [lindex [$net getSWires] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        dict lappend stacks [$box getViaXY] $via
      } else {
        dict lappend plain [[$box getTechLayer] getName] [box_list $box]
      }
    }
  }

  dict for {origin vias} $stacks {
    if {[llength $vias] < 2} continue
    lassign $origin x y
    set pads [dict create]
    foreach via $vias {
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        dict lappend pads [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    dict for {layer boxes} $pads {
      if {[llength $boxes] < 2} continue
      set landing [list \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
      set covered 0
      foreach box [concat $boxes [expr {[dict exists $plain $layer] ? [dict get $plain $layer] : {}}]] {
        if {[covers $box $landing]} { set covered 1; break }
      }
      if {$covered} continue
      odb::dbSBox_create $target [$tech findLayer $layer] {*}$landing DRCFILL
      dict lappend plain $layer $landing
      puts [format "landings: %s on %s at (%.3f, %.3f) um, %.3f x %.3f um" $name $layer \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {[lindex $landing 2] - [lindex $landing 0]}]] \
        [ord::dbu_to_microns [expr {[lindex $landing 3] - [lindex $landing 1]}]]]
      incr added
    }
  }
}
puts "landings: $added added"
if {$added == 0} { error "landings: no stack without its landing in $::env(LANDING_START)" }

write_db $out/6_eco.odb
