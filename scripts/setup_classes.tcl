source flow/settings.tcl
read_db $::env(DATABASE)
source flow/libraries.tcl
set placed [string match *4_place* $::env(DATABASE)]
if {!$placed} { set ::clock_tree_built 1 }
source flow/timing.tcl
if {!$placed} { set_propagated_clock [all_clocks] }
if {[string match *5_cts* $::env(DATABASE)]} { set_wire_rc -clock -layer M5 }
if {$placed || [string match *5_cts* $::env(DATABASE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
source flow/setup_classes.tcl
report_setup_classes $::env(MARGIN) $::env(REPORT)
