# Usage: VIEWS=... DESIGN=... MODE=func|shift LIBRARIES="..." sta -no_init -exit scripts/check_views_sdc.tcl (through check_views.sh)
foreach name {VIEWS DESIGN MODE LIBRARIES} {
  if {![info exists ::env($name)]} { error "check_views_sdc: $name is not set" }
}
set design $::env(DESIGN)
set mode $::env(MODE)
set netlist $::env(VIEWS)/$design.v
set spef $::env(VIEWS)/$design.spef
set sdc $::env(VIEWS)/${design}_$mode.sdc
foreach file [concat $::env(LIBRARIES) $netlist $spef $sdc] {
  if {![file readable $file]} { error "check_views_sdc: $file not found" }
}
set failures {}

# The kit's cell views carry output timing groups that STA reports and ignores.
suppress_msg 1212
foreach library $::env(LIBRARIES) { read_liberty $library }
read_verilog $netlist
link_design $design

# BLACK BOXES
# The netlist keeps the tap, fill and decap cells, which have no Liberty and
# are linked as black boxes without pins. A black box with pins fails.
set instances {}
foreach cell [get_cells *] { dict lappend instances [get_property $cell ref_name] $cell }
set black_boxes {}
dict for {master cells} $instances {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  set pins 0
  foreach cell $cells { incr pins [llength [get_pins -of_objects $cell]] }
  if {$pins} { lappend failures "$pins pins on the black boxes of $master" }
  lappend black_boxes $master
}
puts "check_views_sdc: [llength $black_boxes] masters without Liberty: [join [lsort $black_boxes] {, }]"

# PARASITICS AND CONSTRAINTS
# The driver counts every message between these markers.
puts "check_views_sdc: reading $spef"
read_spef $spef
puts "check_views_sdc: reading $sdc"
read_sdc $sdc
puts "check_views_sdc: read"

# A driver without parasitics is allowed only on a net that nothing loads,
# such as an unread SRAM output bit or an unread input.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
    set ends [llength [get_ports -quiet $name]]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set ends [llength [get_pins -quiet $name]]
  }
  # An open output pin (a spare cell's) has no net, and the timer gives NULL
  if {$net eq "NULL"} { set net "" }
  if {!$ends || ($net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1)} {
    lappend loaded $name
  }
}
puts "check_views_sdc: $unannotated drivers without parasitics, [llength $loaded] of them on a loaded net"
if {[llength $loaded]} { lappend failures "no parasitics on the loaded nets of [lrange $loaded 0 4]" }

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check_views_sdc: checked"

# REPORT
puts [format "check_views_sdc: %s mode, clocks %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $mode [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }] [worst_slack -max] [worst_slack -min]]
foreach failure $failures { puts "check_views_sdc: $failure" }
if {[llength $failures]} { exit 1 }
