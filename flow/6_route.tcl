source flow/settings.tcl
set out $::env(BUILD)

read_db $out/5_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# LAYERS
# Signals on M2 to M7, clocks on M4 to M7. The trunk and the H-tree take
# double width and spacing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
create_ndr -name clock_trunk -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach net [$block getNets] {
  if {[regexp {^(core_clk|clock_(trunk|half|tap))} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/6_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Repair on the routed estimate, then route the changes again.
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source flow/hold_classes.tcl
report_hold_classes $route_hold_margin $out/6_route_hold_classes.txt
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETAILED ROUTE
detailed_route -output_drc $out/6_route_drc.rpt \
  -droute_end_iter 64 -save_guide_updates

# FILL
write_db $out/6_route_unfilled.odb
filler_placement $fill_cells
global_connect
check_placement

write_db $out/6_route.odb
