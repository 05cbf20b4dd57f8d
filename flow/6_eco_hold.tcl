source flow/settings.tcl
set out $::env(BUILD)
set mode $::env(ECO_MODE)

# MODE
# The functional pass times as the rest of the flow does, with scan_en
# freed. The shift pass reads the shift constraints, in which scan_en is
# timed against both clocks, so that its hold into each domain is repaired.
if {$mode eq "func"} {
  read_db $out/6_route.odb
  source flow/libraries.tcl
  set ::clock_tree_built 1
  source flow/timing.tcl
} else {
  read_db $out/6_eco_func.odb
  source flow/libraries.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# PARASITICS
# The routed database's SPEF, read for each corner, since a single read
# annotates only the first corner. Buffers added by the functional pass have
# no wires yet.
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_eco.spef
}
puts "eco $mode: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# UNCHANGED CELLS
# Cells that are there before this pass are locked around legalization, so
# that only new ones move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before $inst }
}

# SRAM CLOCK PINS
# An SRAM clock pin loads its leaf with about 20 fF, which broke the clock
# slew limit at TT and made the SRAM the tree's latest sink. In the
# functional pass each SRAM gets a clock buffer of its own, fed from the
# net above its leaf buffer, so that it sits as deep in the tree as the
# registers of that leaf.
if {$mode eq "func"} {
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL" || [llength [$leaf getITerms]] <= 2} continue
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_sram_clock_buffer] clock_sram_$index]
    set output [odb::dbNet_create $block clock_sram_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco func: [$inst getName] clocked by clock_sram_$index from [$parent getName]"
    incr index
  }
  global_connect
}

# REPAIR
# Hold buffers go in on the extracted delays, LVT only.
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $before { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $before { $inst setPlacementStatus PLACED }
global_connect
puts "eco $mode: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/6_eco_$mode.odb
