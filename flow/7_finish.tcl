source flow/settings.tcl
set out $::env(BUILD)

read_db $out/6_eco.odb
source flow/libraries.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/7_finish.odb
write_def $out/7_finish.def
write_verilog $out/7_finish.v
exec $::env(PYTHON_EXE) flow/gds.py $out/7_finish.def $out/7_finish.gds >@ stdout 2>@ stderr

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/7_finish.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/7_finish.spef
}

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $out/7_finish_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 >> $out/7_finish_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
