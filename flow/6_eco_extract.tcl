source flow/settings.tcl
set out $::env(BUILD)

# PARASITICS
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF.
read_db $out/6_route.odb
source flow/libraries.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_eco.spef
