# Usage: DATABASE=... VIEWS=... PIN_TABLE=... openroad -no_init -exit scripts/check_views_pins.tcl (through check_views.sh)
foreach name {DATABASE VIEWS PIN_TABLE DESIGN} {
  if {![info exists ::env($name)]} { error "check_views_pins: $name is not set" }
}
set design $::env(DESIGN)
set lef $::env(VIEWS)/$design.lef
set libraries {}
foreach corner {SS TT FF} {
  lappend libraries $::env(VIEWS)/${design}_$corner.lib $::env(VIEWS)/${design}_${corner}_min.lib
}
foreach file [concat $::env(DATABASE) $lef $libraries] {
  if {![file readable $file]} { error "check_views_pins: $file not found" }
}
source flow/settings.tcl

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# DATABASE AND ABSTRACT
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [$block getTech]
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "check_views_pins: $lef has no macro $design" }

set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0} { fail "die origin at [$die xMin] [$die yMin], not 0 0" }
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "LEF size [$master getWidth] x [$master getHeight], die $width x $height (database units)"
}
if {[$master getType] ne "BLOCK"} { fail "LEF class [$master getType], not BLOCK" }

# Edges that a rectangle reaches, as a string of N, S, E and W.
proc edges {rect} {
  lassign $rect x0 y0 x1 y1
  set found ""
  if {$y1 == $::height} { append found N }
  if {$y0 == 0} { append found S }
  if {$x1 == $::width} { append found E }
  if {$x0 == 0} { append found W }
  return $found
}

# PINS
# Names, direction, use and every rectangle with its layer. A port on a
# clock net is a clock pin in the LEF.
set lef_rects {}
foreach mterm [$master getMTerms] {
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_rects [$mterm getName] [lsort -unique $rects]
}

set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name of the database is not in the LEF"
    continue
  }
  incr checked
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
  }
  set use [$bterm getSigType]
  if {[[$bterm getNet] getSigType] eq "CLOCK"} { set use CLOCK }
  if {[$mterm getSigType] ne $use} {
    fail "pin $name has use [$mterm getSigType] in the LEF and $use in the database"
  }
  set rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rects [lsort -unique $rects]
  if {$rects ne [dict get $lef_rects $name]} {
    fail "pin $name: LEF [lrange [dict get $lef_rects $name] 0 3], database [lrange $rects 0 3]"
  }
  if {$use ni {POWER GROUND}} {
    foreach rect $rects {
      if {[string length [edges [lrange $rect 1 end]]] != 1} {
        fail "pin $name has a shape on [lindex $rect 0] that reaches the edges '[edges [lrange $rect 1 end]]'"
      }
    }
  }
}
dict for {name rects} $lef_rects {
  if {[$block findBTerm $name] eq "NULL"} { fail "pin $name of the LEF is not in the database" }
}

# OBSTRUCTIONS
# Every signal layer is obstructed over the whole block. Above them, supply
# metal must lie inside a pin or an obstruction of its layer, and no
# obstruction may cover a pin.
set top_signal_layer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}

proc overlap {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

set pin_boxes {}
dict for {name rects} $lef_rects {
  foreach rect $rects { dict lappend pin_boxes [lindex $rect 0] [lrange $rect 1 end] }
}

set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          dict lappend supply_shapes [[$shape getTechLayer] getName] \
            [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
        }
      } else {
        dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set layer_summary {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set blocked [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set pins [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
  if {[$layer getRoutingLevel] <= $top_signal_layer} {
    if {![inside [list 0 0 $width $height] $blocked]} { fail "signal layer $name is not obstructed over the whole block" }
    lappend layer_summary "$name obstructed"
    continue
  }
  set loose 0
  foreach rect [lsort -unique [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : {}}]] {
    if {![inside $rect $pins] && ![inside $rect $blocked]} { incr loose }
  }
  if {$loose} { fail "$loose supply shapes on $name lie in neither a pin nor an obstruction" }
  set covered 0
  foreach rect $pins {
    if {[overlap $rect $blocked]} { incr covered }
  }
  if {$covered} { fail "$covered pin shapes on $name lie under an obstruction" }
  if {[llength $pins] || [llength $blocked]} {
    lappend layer_summary "$name [llength $pins] pin and [llength $blocked] obstruction shapes"
  }
}

# LIBERTY
# Each model, late and early at every corner, has the signal pins of the
# database with their direction, and the supplies as pg_pins.
foreach library $libraries {
  set file [open $library]
  set pins {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction] && $pin ne ""} {
      dict set pins $pin [string toupper $direction]
      set pin ""
    } elseif {[regexp {^\s*pg_pin \((\w+)\)} $line -> name]} {
      dict set pins $name INOUT
    }
  }
  close $file
  set expected {}
  foreach bterm [$block getBTerms] { dict set expected [$bterm getName] [$bterm getIoType] }
  if {[lsort -stride 2 -index 0 $pins] ne [lsort -stride 2 -index 0 $expected]} {
    set differ {}
    dict for {name direction} $expected {
      if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} { lappend differ $name }
    }
    dict for {name direction} $pins {
      if {![dict exists $expected $name]} { lappend differ $name }
    }
    fail "[file tail $library]: [llength $differ] pins differ from the database, first [lindex $differ 0]"
  }
}

# PIN TABLE
# The LEF's rectangles, for the comparison with the GDS.
set table [open $::env(PIN_TABLE) w]
puts $table "pin\tuse\tlayer\tx0\ty0\tx1\ty1\tedges"
set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach rect [dict get $lef_rects $name] {
    puts $table [join [concat $name [$mterm getSigType] $rect [list [edges [lrange $rect 1 end]]]] \t]
    if {[$mterm getSigType] ni {POWER GROUND}} { dict incr sides "[edges [lrange $rect 1 end]] [lindex $rect 0]" }
  }
}
close $table

# REPORT
puts "check_views_pins: $checked pins of $lef held to $::env(DATABASE) and [llength $libraries] Liberty models"
dict for {key count} $sides { puts "check_views_pins: signal pins on edge $key: $count" }
foreach line $layer_summary { puts "check_views_pins: $line" }
foreach failure [lrange $failures 0 19] { puts "check_views_pins: $failure" }
if {[llength $failures] > 20} { puts "check_views_pins: [expr {[llength $failures] - 20}] more failures" }
if {[llength $failures]} {
  puts "check_views_pins: FAIL"
  exit 1
}
puts "check_views_pins: PASS"
