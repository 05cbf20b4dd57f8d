# Worst setup and hold paths through the cells that the ECO added, in each
# mode, with one corner loaded a session as sign-off times them:
# MODE=func|shift CORNER=SS|FF DATABASE=... SPEF=... (through make eco_paths)
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
suppress_message STA 1212
foreach lib [expr {$corner eq "SS" ? $::env(LIBS_SS) : $::env(LIBS_FF)}] { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || $name in {fit_saturated_reg status_saturated_reg
        u_ring_node.status_saturated_reg u_ring_node.copy_saturated_reg}} {
    lappend added $name
  }
}
puts "eco paths: $mode at $corner through [llength $added] cells"
set check [expr {$corner eq "SS" ? "max" : "min"}]
report_worst_slack -$check -digits 1
foreach name [lsort $added] {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {![llength $pins]} continue
  set path [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
  if {![llength $path]} {
    puts [format "eco path: %-34s no constrained path" $name]
    continue
  }
  set path [lindex $path 0]
  puts [format "eco path: %-34s %s slack %7.1f ps from %s to %s" $name $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $check -through [get_pins -of_objects [get_cells $added] -filter "direction == output"] \
  -group_path_count 3 -digits 1 -fields {slew cap fanout}
