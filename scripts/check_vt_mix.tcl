# Usage: DATABASE=... [SLVT_LIMIT=35] openroad -no_init -exit scripts/check_vt_mix.tcl
read_db $::env(DATABASE)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]

# COUNT BY FLAVOUR
# Taps, fill and decap are physical cells and are left out, as are macros.
set counts [dict create L 0 SL 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] + [dict get $counts other]}]
if {$total == 0} {
  puts "check_vt_mix: FAIL, no standard cells in $::env(DATABASE)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d, other %d; limit %.1f%% SLVT" \
  $total [dict get $counts L] [dict get $counts SL] $share [dict get $counts R] [dict get $counts other] $limit]
if {$share > $limit} {
  puts "check_vt_mix: FAIL"
  exit 1
}
puts "check_vt_mix: PASS"
