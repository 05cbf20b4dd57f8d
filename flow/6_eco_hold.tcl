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
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before [list $inst [[$inst getMaster] getName]] }
}

# FLOP FLAVOUR
# A flop whose launched paths keep setup margin on the extracted wires moves
# to RVT, which draws less clock power, with the same footprint and pins.
# RVT adds about 40 ps of clock-to-output at SS, and a little setup time.
if {$mode eq "func"} {
  set db [ord::get_db]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)x\d_ASAP7_75t_L$} $master]} continue
    set launch 1e9
    set capture 1e9
    foreach pin [get_pins -of_objects [get_cells [string map {[ \[ ] \]} [$inst getName]]]] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      switch [get_property $pin lib_pin_name] {
        QN { set launch [expr {min($launch, $slack)}] }
        D { set capture [expr {min($capture, $slack)}] }
      }
    }
    if {$launch > $eco_rvt_launch_slack && $capture > $eco_rvt_capture_slack} {
      regsub {_L$} $master _R flavour
      $inst swapMaster [$db findMaster $flavour]
      incr moved
    }
  }
  puts "eco func: $moved flops moved to RVT"
  report_worst_slack -max -digits 1
}

# SLEW
# Slew limits are repaired on the extracted wires too, ahead of hold. A scan
# link between two port leaves came out at 344 ps at SS against 320 on the
# extracted layout, though it met the limit at global route.
if {$mode eq "func"} {
  repair_design -slew_margin 10
}

# REPAIR
# Hold buffers go in on the extracted delays, LVT only. A cell that repair
# resized stays free to move.
repair_timing -hold -hold_margin $eco_hold_margin
set kept {}
foreach entry $before {
  lassign $entry inst master
  if {[[$inst getMaster] getName] eq $master} { lappend kept $inst }
}
set before $kept
foreach inst $before { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $before { $inst setPlacementStatus PLACED }
global_connect
puts "eco $mode: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/6_eco_$mode.odb
