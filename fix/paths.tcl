# Worst setup (SS) or hold (FF) path through each cell of the fix, one mode
# and one corner a session: MODE=func|shift CORNER=SS|FF DATABASE=... SPEF=...
# FIX_CELLS=... (through make fix_paths)
source flow/settings.tcl
suppress_message STA 1212
set libraries [expr {$::env(CORNER) eq "SS" ? $::env(LIBS_SS) : $::env(LIBS_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc [expr {$::env(MODE) eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set cells {}
set handle [open $::env(FIX_CELLS)]
while {[gets $handle line] >= 0} { lappend cells [lindex $line 0] }
close $handle

set delay [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
puts "fix paths: $::env(MODE) at $::env(CORNER), [llength $cells] cells"
report_worst_slack -$delay -digits 1
foreach name $cells {
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
  if {![llength $paths]} {
    puts [format "fix path: %-52s no constrained path" $name]
    continue
  }
  set path [lindex $paths 0]
  puts [format "fix path: %-52s %s slack %7.1f ps to %s" $name $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
