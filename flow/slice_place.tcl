# SITES
# Every register of the committed map goes to its site and stays fixed
# through placement and repair.
set block [ord::get_db_block]
set file [open flow/slice_map.txt]
set sliced {}
set missing {}
foreach line [split [read $file] \n] {
  if {[regexp {^# core (.*)$} $line -> outline]} {
    set core [$block getCoreArea]
    set current [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [ord::dbu_to_microns $dbu] }]
    if {$current ne $outline} {
      error "slice placement: the site map was made for the core $outline, not $current; run make slice_map"
    }
  }
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name x y orient
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend sliced $inst
}
close $file
if {[llength $missing]} {
  error "slice placement: [llength $missing] registers of the site map are not in the netlist, first [lindex $missing 0]; run make slice_map"
}
puts "slice placement: [llength $sliced] registers fixed on their sites"
