source flow/settings.tcl
read_db $::env(DATABASE)
source flow/libraries.tcl
source flow/timing.tcl
if {[string match *4_place* $::env(DATABASE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# WORST PATHS BY CLOCK
report_checks -path_delay max -corner SS -path_group core_clk -fields {fanout} -digits 1
report_checks -path_delay min -corner FF -path_group core_clk -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
