source flow/settings.tcl

# Worst setup and hold slack at the pins of each listed net, for the record
# of the nets of 1.3 whose wires the spare edit moved
read_db $::env(DATABASE)
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}

set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set out [open $::env(SLACK) w]
foreach name $names {
  set setup INF
  set hold INF
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \[ ] \]} $name]]] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && ($setup eq "INF" || $max < $setup)} { set setup $max }
    if {$min ne "INF" && ($hold eq "INF" || $min < $hold)} { set hold $min }
  }
  puts $out "$name $setup $hold"
}
close $out
