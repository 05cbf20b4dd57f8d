source flow/settings.tcl
set design $::env(DESIGN)
set views $::env(VIEWS)
set spef $::env(BUILD)/7_finish.spef

read_db $::env(BUILD)/7_finish.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

if {[info exists ::env(VIEW_CORNER)]} {
  # LIBERTY
  # One corner a session. With several corners loaded, every model takes the
  # slow corner's clock-to-output, which hides hold misses at the top.
  set corner $::env(VIEW_CORNER)
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set ::clock_tree_built 1

  # The functional constraints are read without the inputs' driving cells
  # and the outputs' loads, because write_timing_model counts both into
  # every arc (5 fF of load added 14 ps to each clock-to-output arc at SS),
  # and the chip level times its own drivers and loads. The SPEF is read
  # last, since a load set after it is timed wrongly until it is read again.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FUNC)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  set_load 0 [all_outputs]
  set_propagated_clock [all_clocks]
  read_spef $spef

  set library $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $library
  set lines [split [read_text $library] \n]

  # ARCS
  # Each setup or hold value at an input (line, port, clock, check, edge of
  # the data, value) and each clock-to-output group (first and last line,
  # port, clock).
  set checks {}
  set outputs {}
  set pin ""
  set clock ""
  set type ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      set first $index
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "views: arc $type at $pin in $library is not handled"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} { error "views: $type at $pin in $library has a table ($template)" }
    } elseif {[regexp {^\s*values\((.*)\);} $line -> value] && $type in {setup_rising hold_rising}} {
      if {![regexp {^"([^",]+)"$} $value -> value] || ![string is double -strict $value]} {
        error "views: $type at $pin in $library has the values $value"
      }
      lappend checks [list $index $pin $clock [expr {$type eq "setup_rising" ? "setup" : "hold"}] $edge $value]
    } elseif {[regexp {^      \}$} $line] && $type eq "rising_edge"} {
      lappend outputs [list $first $index $pin $clock]
      set type ""
    }
    incr index
  }
  if {![llength $checks] || ![llength $outputs]} { error "views: no check or no clock-to-output arc in $library" }

  # DERATES
  # write_timing_model leaves out set_timing_derate, and a chip-level timer
  # derates the model's delay arcs but no check arc. Each setup and hold arc
  # therefore takes the loss of slack that the derates cause on its worst
  # path, measured from a plain input delay at the port. The delay arcs
  # stay nominal.
  set port_clocks {}
  foreach arc $checks {
    lassign $arc index pin clock
    dict lappend port_clocks $pin $clock
  }
  dict for {pin clocks} $port_clocks {
    if {[llength [lsort -unique $clocks]] > 1} { error "views: $pin has check arcs to [lsort -unique $clocks]" }
    set port [get_ports $pin]
    unset_input_delay $port
    set_input_delay 0 -clock [lindex $clocks 0] $port
  }

  # Each search from a port warns that core_clk and ring_clk share no
  # period, although every path between them is bounded by an exception.
  # A path found by one search is freed by the next, so it is read at once.
  suppress_message STA 1010
  proc check_slacks {checks} {
    set slacks {}
    foreach arc $checks {
      lassign $arc index pin clock check edge
      set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] \
        -path_delay [expr {$check eq "setup" ? "max" : "min"}]] 0]
      if {$path eq ""} { error "views: no $check path from a $edge at $pin" }
      lappend slacks [get_property $path slack]
    }
    return $slacks
  }
  set derated [check_slacks $checks]
  unset_timing_derate
  set nominal [check_slacks $checks]

  set largest 0
  foreach arc $checks slack_derated $derated slack_nominal $nominal {
    lassign $arc index pin clock check edge value
    set loss [expr {$slack_nominal - $slack_derated}]
    set largest [expr {max($largest, $loss)}]
    lset lines $index [regsub {values\(.*\)} [lindex $lines $index] [format {values("%.5f")} [expr {$value + $loss}]]]
  }
  puts [format "views: %d setup and hold arcs derated, by up to %.1f ps" [llength $checks] $largest]

  # CLOCK TO OUTPUT
  # The model's clock-to-output tables missed flat timing by up to 9 ps on
  # the ring outputs (FF, at 1.44 and 23 fF), and they hold the longest path
  # only, which OpenSTA would take for hold as well. Every entry is measured
  # again at its load: the longest arrival for this library and the
  # shortest for a second one, read for the early analysis (read_liberty
  # -min). The SPEF is read again after each change of load, since a load
  # set after it is timed wrongly.
  set loads ""
  foreach line [lrange $lines [lindex $outputs 0 0] [lindex $outputs 0 1]] {
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads]} break
  }
  set loads [lmap load [split $loads ,] { string trim $load }]
  if {![llength $loads]} { error "views: no load index in the clock-to-output arcs of $library" }
  foreach arc $outputs {
    lassign $arc first last pin clock
    set port [get_ports $pin]
    unset_output_delay $port
    set_output_delay 0 -clock $clock $port
  }

  proc arrival {pin edge delay} {
    set path [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay] 0]
    if {$path eq ""} { error "views: no $edge path to $pin" }
    return [get_property [lindex [get_property $path points] end] arrival]
  }
  set arrivals {}
  foreach load $loads {
    foreach arc $outputs {
      set_load $load [get_ports [lindex $arc 2]]
    }
    read_spef $spef
    foreach arc $outputs {
      set pin [lindex $arc 2]
      foreach edge {rise fall} {
        dict lappend arrivals "$pin $edge max" [arrival $pin $edge max]
        dict lappend arrivals "$pin $edge min" [arrival $pin $edge min]
      }
    }
  }

  set early_lines $lines
  set correction 0
  set spread 0
  foreach arc $outputs {
    lassign $arc first last pin clock
    set table ""
    for {set index $first} {$index <= $last} {incr index} {
      set line [lindex $lines $index]
      regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
      if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index_loads] && [lmap load [split $index_loads ,] { string trim $load }] ne $loads} {
        error "views: the tables of $pin have the loads $index_loads"
      }
      if {$table ni {cell_rise cell_fall} || ![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} continue
      if {[llength [split $values ,]] != [llength $loads]} { error "views: $table of $pin has [llength [split $values ,]] values" }
      set edge [string range $table 5 end]
      set longest [dict get $arrivals "$pin $edge max"]
      set shortest [dict get $arrivals "$pin $edge min"]
      foreach model [split $values ,] late $longest early $shortest {
        set correction [expr {max($correction, abs($late - $model))}]
        set spread [expr {max($spread, $late - $early)}]
      }
      lset lines $index $head[join [lmap value $longest { format %.5f $value }] ,]$tail
      lset early_lines $index $head[join [lmap value $shortest { format %.5f $value }] ,]$tail
    }
  }
  puts [format "views: %d clock-to-output arcs measured at %d loads, up to %.1f ps from the model's, shortest up to %.1f ps below the longest" \
    [llength $outputs] [llength $loads] $correction $spread]

  # SUPPLIES AND AREA
  # The model lists VDD and VSS as signal inputs and gives the area of the
  # cells alone. The supplies become pg_pins, so that the Liberty and the LEF
  # agree on pins, and the area becomes that of the outline.
  set die [$block getDieArea]
  set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
  proc finish_library {text area note outputs} {
    if {![regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f ;\n" $area] text]} {
      error "views: no cell area in the model"
    }

    # The model gives each output the capacitance of its wire inside the
    # block (2.1 fF at s_axis_tready), which the timer would add to the
    # chip's load, although the measured tables hold that wire already.
    set count [regsub -all {(\n    pin\("[^"]+"\) \{\n      direction : output;\n      capacitance : )[0-9.]+;} $text {\10.0000;} text]
    if {$count != $outputs} { error "views: $count of $outputs output capacitances found in the model" }

    regexp {nom_voltage *: ([0-9.]+);} $text -> voltage
    set voltage_maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set name [$bterm getName]
      set level [expr {$type eq "POWER" ? $voltage : 0}]
      set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      append voltage_maps "  voltage_map ($name, $level);\n"
      set pin "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
      set pg_pin "\n    pg_pin ($name) {\n      pg_type : $role;\n      voltage_name : $name;\n    }\n"
      if {![regsub $pin $text $pg_pin text]} {
        error "views: no signal pin $name in the model"
      }
    }
    regsub {(nom_voltage *: [0-9.]+;\n)} $text "\\1$voltage_maps" text
    regsub {comment *: "";} $text "comment : \"$note\";" text
    return $text
  }

  # The late library is written first, so that the early one is never older.
  set origin "Written by flow/8_views.tcl from $::env(BUILD)/7_finish.odb, functional mode.\
    Setup and hold arcs include the derates of the constraints, delay arcs are nominal."
  write_text $library [finish_library [join $lines \n] $area "$origin Clock-to-output arcs are the longest." [llength $outputs]]
  set early [join $early_lines \n]
  if {![regsub "library \\(${design}_$corner\\)" $early "library (${design}_${corner}_min)" early]} {
    error "views: no library name in $library"
  }
  write_text $views/${design}_${corner}_min.lib [finish_library $early $area "$origin Clock-to-output arcs are the shortest." [llength $outputs]]

} elseif {[info exists ::env(VIEW_MODE)]} {
  # SDC
  # Written by the timer from the mode as read on the final layout. Every
  # budget then stands as a number against the reference register that the
  # layout gave it, and the file needs no Tcl of the project's own.
  set mode $::env(VIEW_MODE)
  source flow/libraries.tcl
  read_spef -corner SS $spef
  read_spef -corner FF $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc

} else {
  # ABSTRACT
  # Ports on a clock net are written as clock pins. The change stays in this
  # session.
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} { $bterm setSigType CLOCK }
  }
  set lef $views/$design.lef
  file delete $lef
  write_abstract_lef -bloat_occupied_layers $lef.abstract

  # OBSTRUCTIONS
  # The signal layers are obstructed over the whole block. Above them only
  # the supply grid remains, whose straps on the pin layers are the VDD and
  # VSS pins, so the chip may route there between the straps. Supply metal
  # on those layers that no pin covers (the M8 straps over the SRAMs and
  # their vias) is obstructed shape by shape.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
  set top_signal_layer [[[$block getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  proc covered {rect boxes} {
    lassign $rect x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
    }
    return 0
  }

  # Layer and rectangle of every shape of a supply wire, vias included.
  proc wire_shapes {box} {
    if {![$box isVia]} {
      return [list [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    lassign [$box getViaXY] x y
    return [lmap shape [$via getBoxes] {
      list [$shape getTechLayer] [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                                       [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
    }]
  }

  set supply_shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        foreach shape [wire_shapes $box] {
          lassign $shape layer rect
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_signal_layer} continue
          dict lappend supply_shapes [$layer getName] $rect
        }
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_signal_layer} {
      append obstructions "    LAYER $name ;\n      RECT [join $outline] ;\n"
      continue
    }
    set pins [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
    set uncovered {}
    foreach rect [lsort -unique [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : {}}]] {
      if {![covered $rect $pins]} { lappend uncovered $rect }
    }
    # Shapes inside a larger uncovered shape, such as via pads on a strap,
    # add nothing.
    set kept {}
    foreach rect $uncovered {
      set others [lsearch -all -inline -not -exact $uncovered $rect]
      if {![covered $rect $others]} { lappend kept $rect }
    }
    if {![llength $kept]} continue
    append obstructions "    LAYER $name ;\n"
    foreach rect $kept {
      append obstructions "      RECT [join [lmap value $rect { expr {$value / double($dbu)} }]] ;\n"
    }
    puts "views: [llength $kept] supply shapes on $name obstructed outside the pins"
  }
  append obstructions "  END\n"

  set text [read_text $lef.abstract]
  if {[regsub -all {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
    error "views: the abstract does not hold exactly one OBS section"
  }
  write_text $lef $text
  file delete $lef.abstract
}
