source flow/settings.tcl
set design $::env(DESIGN)
set views $::env(VIEWS)
set spef $::env(BUILD)/7_finish.spef

read_db $::env(BUILD)/7_finish.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
suppress_message STA 1212

if {[info exists ::env(VIEW_CORNER)]} {
  # LIBERTY
  # One corner a session. With several corners loaded, every model takes the
  # slow corner's clock-to-output, which hides hold misses at the top.
  set corner $::env(VIEW_CORNER)
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_spef $spef
  set ::clock_tree_built 1

  # The functional constraints are read without the inputs' driving cell,
  # because write_timing_model counts that cell into every arc and the chip
  # level times its own driver again. Note that the model also leaves out
  # the derates, so its setup and hold arcs carry no OCV of the paths inside.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FUNC)
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  set_propagated_clock [all_clocks]

  set library $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $library

  # SUPPLIES AND AREA
  # The model lists VDD and VSS as signal inputs and gives the area of the
  # cells alone. The supplies become pg_pins, so that the Liberty and the LEF
  # agree on pins, and the area becomes that of the outline.
  set file [open $library]
  set text [read $file]
  close $file

  set die [$block getDieArea]
  set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {![regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f ;\n" $area] text]} {
    error "no cell area in $library"
  }

  regexp {nom_voltage *: ([0-9.]+);} $text -> voltage
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pin "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
    set pg_pin "\n    pg_pin ($name) {\n      pg_type : $role;\n      voltage_name : $name;\n    }\n"
    if {![regsub $pin $text $pg_pin text]} {
      error "no signal pin $name in $library"
    }
  }
  regsub {(nom_voltage *: [0-9.]+;\n)} $text "\\1$voltage_maps" text
  regsub {comment *: "";} $text "comment : \"Written by flow/8_views.tcl from $::env(BUILD)/7_finish.odb, functional mode\";" text

  set file [open $library w]
  puts -nonewline $file $text
  close $file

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
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
