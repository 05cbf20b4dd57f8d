source flow/settings.tcl
read_db $::env(BUILD)/3_pdn.odb
set block [ord::get_db_block]

# REGISTERS
# Synthesis names a register bit after one of the nets it drives, so a stage
# register can appear as the output of one iteration or the input of the
# next. Stage 0 is the transport register, stages 1 to 16 the iterations,
# stage 17 the decimator input (lanes only). Slots across the array: z bits
# 0 to 17, then x and y interleaved, so that a shifted operand sits near its
# adder.
proc stage_of {path} {
  if {[regexp {^u_(?:cordic|rotator)\.iteration\[(\d+)\]\.u_stage\.(in|out)_([xyz])$} $path -> i side c]} {
    return [list [expr {$side eq "in" ? $i : $i + 1}] $c]
  }
  if {[regexp {^u_(?:cordic|rotator)\.quadrant_([xyz])$} $path -> c]} { return [list 0 $c] }
  if {[regexp {^(?:u_cordic\.out|u_rotator\.out|mixed|rotated)_([xy])$} $path -> c]} { return [list 16 $c] }
  if {[regexp {^u_decimator\.(?:sample|extended)_([iq])$} $path -> c]} {
    return [list 17 [expr {$c eq "i" ? "x" : "y"}]]
  }
  return {}
}

proc slot_of {component bit} {
  switch $component {
    z { return $bit }
    x { return [expr {18 + 2 * $bit}] }
    y { return [expr {19 + 2 * $bit}] }
  }
}

set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_front_end\.lane\[(\d+)\]\.u_mixer\.(.+)\[(\d+)\]_reg$} $name -> lane path bit]} {
    set array "lane$lane"
  } elseif {[regexp {^u_back_end\.u_fine_bin\.(.+)\[(\d+)\]_reg$} $name -> path bit]} {
    set array rotator
  } else {
    continue
  }
  set stage [stage_of $path]
  if {![llength $stage]} continue
  lassign $stage index component
  lappend registers [list $array $index [slot_of $component $bit] $name $inst]
}

# GEOMETRY
# Lanes: stages along x from the bank block to the decimators, one slot a
# row, lane 0 at the north. Rotator: east band, stages from the zoom buffers
# northwards, each stage three rows with slots grouped in 18 columns.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_width [expr {$core_x1 - $core_x0}]
set row_height 0.27
set site_width 0.054
set east_x [expr {$core_x1 - $east_band * $core_width}]
set bank_east 0
set zoom_top 0
set zoom_west $core_x1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    set bank_east [expr {max($bank_east, [ord::dbu_to_microns [$box xMax]])}]
  }
  if {$master eq "fakeram7_128x64" && [$box yMin] == [$core yMin]} {
    set zoom_top [expr {max($zoom_top, [ord::dbu_to_microns [$box yMax]])}]
    set zoom_west [expr {min($zoom_west, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set lanes [llength [lsort -unique [lmap r $registers { expr {[string match lane* [lindex $r 0]] ? [lindex $r 0] : [continue]} }]]]
set lane_rows 55
set lane_west [expr {$bank_east + $halo + 3.0}]
set lane_east [expr {$east_x - 12.0}]
set lane_pitch [expr {($lane_east - $lane_west) / 17}]
set lane_base_row [expr {int(ceil(($zoom_top + $halo - $core_y0) / $row_height)) + 1}]
set rotator_west [expr {$east_x + $halo + 1.0}]
set rotator_pitch [expr {min(2.16, ($core_x1 - $rotator_west - 1.0) / 18)}]
set rotator_base_row 2
set rotator_stage_rows 12
puts [format "slice map: %d lanes, stage pitch %.2f um from x %.2f; rotator column pitch %.2f um from x %.2f" \
  $lanes $lane_pitch $lane_west $rotator_pitch $rotator_west]

proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Free intervals of each row: taps and endcaps are fixed before the map is
# made, and a site that lands on one moves to the nearest free place.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc legal_site {x y width} {
  global taken rows
  set y_dbu [ord::microns_to_dbu $y]
  set step [ord::microns_to_dbu 0.054]
  set x_dbu [ord::microns_to_dbu $x]
  set w_dbu [ord::microns_to_dbu $width]
  if {![dict exists $rows $y_dbu]} { error "slice map: no row at y $y" }
  set shifts 0
  for {set i 1} {$i <= 20} {incr i} { lappend shifts $i -$i }
  foreach shift $shifts {
    set left [expr {$x_dbu + $shift * $step}]
    set right [expr {$left + $w_dbu}]
    set orient ""
    foreach segment [dict get $rows $y_dbu] {
      lassign $segment low high row_orient
      if {$left >= $low && $right <= $high} { set orient $row_orient }
    }
    if {$orient eq ""} continue
    set clear 1
    if {[dict exists $taken $y_dbu]} {
      foreach interval [dict get $taken $y_dbu] {
        lassign $interval low high
        if {$left < $high && $right > $low} { set clear 0 }
      }
    }
    if {$clear} {
      dict lappend taken $y_dbu [list $left $right]
      return [list [ord::dbu_to_microns $left] $y $orient]
    }
  }
  error "slice map: no free site near $x $y"
}

# MAP
set lines {}
foreach register [lsort -dictionary -index 3 $registers] {
  lassign $register array stage slot name inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {[string match lane* $array]} {
    set lane [string range $array 4 end]
    set row [expr {$lane_base_row + ($lanes - 1 - $lane) * $lane_rows + $slot}]
    set x [expr {$lane_west + $stage * $lane_pitch}]
  } else {
    set row [expr {$rotator_base_row + $stage * $rotator_stage_rows + $slot % 3}]
    set x [expr {$rotator_west + ($slot / 3) * $rotator_pitch}]
  }
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set y [expr {$core_y0 + $row * $row_height}]
  lassign [legal_site $x [format %.3f $y] $width] x y orient
  lappend lines [format "%-64s %9.3f %9.3f %-2s %-7s %2d %2d" $name $x $y $orient $array $stage $slot]
}

set file [open flow/slice_map.txt w]
puts $file "# Generated by flow/slice_map.tcl from the floorplan (make slice_map); do not edit."
puts $file [format "# core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 [ord::dbu_to_microns [$core yMax]]]
puts $file "# instance x_um y_um orientation array stage slot"
puts $file [join $lines \n]
close $file
puts "slice map: [llength $lines] registers"
