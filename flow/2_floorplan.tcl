source flow/settings.tcl
set out $::env(BUILD)

# READ
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
source flow/libraries.tcl
read_verilog $out/1_synth.v
link_design $::env(DESIGN)

# SCAN REPLACEMENT
source flow/scan_replace.tcl

# OUTLINE
# The utilization counts the netlist after the scan swap.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was derived from the synthesized area at RTL freeze (52% at
# 1.6:1) and is fixed since, so that a later RTL change cannot move the
# pins and supply straps of the released macro.
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.3f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um (%.1f um2, aspect %.3f), die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Banks: a 2 x 2 block flush with the west and south edges, the columns
# facing each other across the channel (west MY, east R0), bank 0 at the
# north-west so that each lane sits level with its bank. Zoom buffers: back
# to back on the south edge where the lanes end, pins facing the decimators
# (R0) and the east band (MY). Table: back to back on the north edge in the
# middle. Macros are found by master and name, in name order.
proc macros_of {master patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set east_x [expr {$core_x1 - $east_band * $core_width}]
set sites {}
foreach {group master patterns count} $macro_groups {
  set names [macros_of $master $patterns]
  if {[llength $names] != $count} {
    error "floorplan: $count $master macros matching $patterns expected, found [llength $names]"
  }
  set lib_master [[ord::get_db] findMaster $master]
  set width [ord::dbu_to_microns [$lib_master getWidth]]
  set height [ord::dbu_to_microns [$lib_master getHeight]]
  switch $group {
    bank {
      # The upper bank's lowest pins need a gap above the lower bank's
      # obstruction, or their access breaks M4 spacing.
      set east [expr {$core_x0 + $width + $bank_channel}]
      set top [expr {$core_y0 + $height + $bank_gap}]
      set places [list $core_x0 $top MY  $east $top R0  $core_x0 $core_y0 MY  $east $core_y0 R0]
    }
    zoom {
      set places [list [expr {$east_x - 2 * $width}] $core_y0 R0  [expr {$east_x - $width}] $core_y0 MY]
    }
    table {
      # The SRAM pins sit on the M4 tracks only at an origin on the 0.048 um
      # grid, so the table goes down to that grid, less than a track from
      # the north edge.
      set middle [expr {$core_x0 + $core_width / 2}]
      set top [expr {floor(($core_y1 - $height) / 0.048 + 1e-6) * 0.048}]
      set places [list [expr {$middle - $width}] $top R0  $middle $top MY]
    }
  }
  foreach name $names {x y orient} $places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [[$block findInst $name] getBBox]
    puts [format "macro %-6s %-40s %s %9.3f %9.3f %9.3f %9.3f" $group $name $orient \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# PINS
suppress_message PPL 70
# Pins of a group are spread evenly over its span, on the tracks of its
# layer, in dictionary order of their names.
proc place_group {ports edge layer span} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $ports {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  set names [lsort -unique -dictionary $names]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set core [$block getCoreArea]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [expr {[$core xMin] + [lindex $span 0] * [$core dx]}]
    set high [expr {[$core xMin] + [lindex $span 1] * [$core dx]}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$core yMin] + [lindex $span 0] * [$core dy]}]
    set high [expr {[$core yMin] + [lindex $span 1] * [$core dy]}]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} { lappend usable $track }
  }
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    error "pins: $count pins of $ports need more than [llength $usable] tracks of $layer"
  }
  # A pin is a stub of its layer's width, reaching 0.2 um into the die.
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set size [expr {$edge in {north south} ? [list $width 0.2] : [list 0.2 $width]}]
  set die [$block getDieArea]
  set step [expr {$count > 1 ? double([llength $usable] - 1) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set track [ord::dbu_to_microns [lindex $usable [expr {$count > 1 ? round($index * $step) : [llength $usable] / 2}]]]
    switch $edge {
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  puts "pins: $count on the $edge edge, $layer"
}

foreach {group ports edge layer span} $pin_groups {
  place_group $ports $edge $layer $span
}
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: no place for [join $unplaced {, }]" }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

write_db $out/2_floorplan.odb
