source flow/settings.tcl
set out $::env(BUILD)

read_db $out/3_pdn.odb
source flow/libraries.tcl
source flow/timing.tcl

# CELLS
# Repair keeps to LVT here. SLVT stays for the timing repair after the clock
# tree, where a path needs it.
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# SLICED REGISTERS
source flow/slice_place.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN
set scan_order serpentine
set scan_chain_file 4_place_scan_chains.txt
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SLICE SITES
set moved 0
foreach inst $sliced {
  if {![$inst isFixed]} { incr moved }
}
if {$moved} { error "slice placement: $moved sliced registers lost their fixed sites" }

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out/4_place_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $out/4_place_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
puts "placed instances: [llength [[ord::get_db_block] getInsts]]"

write_db $out/4_place.odb

# CONGESTION
# A global route estimate only: its guides are not kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $out/4_place_congestion.rpt
