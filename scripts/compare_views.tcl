# Usage: SIDE=flat|model CORNER=SS|TT|FF VIEWS=... DESIGN=... LIBRARIES="..." PORTS="..." RESULT=... sta -no_init -exit scripts/compare_views.tcl (through check_views.sh)
foreach name {SIDE CORNER VIEWS DESIGN LIBRARIES PORTS RESULT} {
  if {![info exists ::env($name)]} { error "compare_views: $name is not set" }
}
set side $::env(SIDE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set netlist $::env(VIEWS)/$design.v
set spef $::env(VIEWS)/$design.spef
set sdc $::env(VIEWS)/${design}_func.sdc
set late_model $::env(VIEWS)/${design}_$corner.lib
set early_model $::env(VIEWS)/${design}_${corner}_min.lib
if {$side ni {flat model}} { error "compare_views: SIDE must be flat or model, not $side" }
foreach file [concat $netlist $sdc [expr {$side eq "flat" ? [concat $::env(LIBRARIES) $spef] : [list $late_model $early_model]}]] {
  if {![file readable $file]} { error "compare_views: $file not found" }
}

# BOUNDARY
# Both sides take the clocks, case analysis, port clocks and loads of the
# written SDC, ideal inputs and no uncertainty. The model side stands for
# the chip level, so it takes the derates on all cells and nets but not
# those on the SRAMs inside the model.
set clocks {}
set cases {}
set derates {}
set port_clocks {}
set loads {}
set file [open $sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
    lappend clocks $clock $period $port
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
    lappend cases $value $port
  } elseif {[string match "set_timing_derate *" $line]} {
    if {$side eq "flat" || ![string match {*\[get_lib_cells*} $line]} { lappend derates $line }
  } elseif {[regexp {^set_(?:in|out)put_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clocks $port $clock
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
}
close $file
if {![llength $clocks] || ![llength $derates]} { error "compare_views: no clock or no derate in $sdc" }

# DESIGN
# The model is instantiated in a wrapper with the ports of the netlist, its
# late library serving the late analysis and its early one the early.
suppress_msg 1212
if {$side eq "flat"} {
  foreach library $::env(LIBRARIES) { read_liberty $library }
  read_verilog $netlist
  link_design $design
} else {
  read_liberty -max $late_model
  read_liberty -min $early_model
  set file [open $netlist]
  set declarations {}
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  set connections [join [lmap name $names { string cat ".$name" "($name)" }] ", "]
  set wrapper [file join [file dirname $::env(RESULT)] ${design}_wrapper_$corner.v]
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ($connections);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
}

foreach {clock period port} $clocks {
  create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach {value port} $cases {
  set_case_analysis $value [get_ports $port]
}
foreach line $derates {
  eval $line
}

# PORTS
# Every load is set ahead of the SPEF, because a load set after it is timed
# wrongly until the SPEF is read again.
foreach name $::env(PORTS) {
  set port [get_ports $name]
  if {$port eq ""} { error "compare_views: no port $name" }
  if {![dict exists $port_clocks $name]} { error "compare_views: $name has no port delay in $sdc" }
  set clock [dict get $port_clocks $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    if {![dict exists $loads $name]} { error "compare_views: $name has no load in $sdc" }
    set_load [dict get $loads $name] $port
    set_output_delay 0 -clock $clock $port
  }
}
if {$side eq "flat"} { read_spef $spef }

# ARCS
# Setup and hold at an input, and the longest and shortest clock-to-output
# delay at an output, in ps from the clock's edge at its port. A path found
# by one search is freed by the next, so its slack is read at once.
proc worst_slack_of {direction port delay} {
  set path [lindex [find_timing_paths $direction $port -path_delay $delay] 0]
  if {$path eq ""} { error "compare_views: no $delay path $direction [get_full_name $port]" }
  return [get_property $path slack]
}

set result [open $::env(RESULT) w]
foreach name $::env(PORTS) {
  set port [get_ports $name]
  set clock [dict get $port_clocks $name]
  set period [get_property [get_clocks $clock] period]
  if {[get_property $port direction] eq "input"} {
    puts $result [format "%s\t%s\tsetup\t%.1f" $name $clock [expr {$period - [worst_slack_of -from $port max]}]]
    puts $result [format "%s\t%s\thold\t%.1f" $name $clock [expr {-[worst_slack_of -from $port min]}]]
  } else {
    puts $result [format "%s\t%s\tclock to output, max\t%.1f" $name $clock [expr {$period - [worst_slack_of -to $port max]}]]
    puts $result [format "%s\t%s\tclock to output, min\t%.1f" $name $clock [worst_slack_of -to $port min]]
  }
}

# CLOCK LATENCY
# The model's own clock tree arcs, for the integration notes.
if {$side eq "model"} {
  set file [open $late_model]
  set pin ""
  set type ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^\s*values\("([-0-9.]+)"\)} $line -> value] && [string match *_clock_tree_path $type]} {
      puts $result [format "%s\t%s\t%s %s\t%.1f" $pin $pin [string map {_clock_tree_path ""} $type] $edge $value]
    }
  }
  close $file
}
close $result
puts "compare_views: $side at $corner written to $::env(RESULT)"
