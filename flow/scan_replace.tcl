# SCAN SWAP
# The swap keeps each flop's name and functional pins. SDFH has only QN, as
# DFFHQN does, so the functional polarity is unchanged. SI stays open until
# the stitch after global placement, and SE goes to scan_en now.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach {plain scan} $scan_flops {
  set scan_master [[ord::get_db] findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
}

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} {
  error "scan replacement: [llength $left] flops have no scan twin, first [lindex $left 0]"
}
puts "scan replacement: $swapped flops swapped to SDFH"
