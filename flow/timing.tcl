# MODE
# The flow times in the functional mode with scan_en and test_mode freed, so
# that repair buffers their trees and the shift paths get hold repair. Their
# setup belongs to the 10 ns shift mode, which sign-off checks, so it is cut
# here. Sign-off holds both by case analysis in the functional mode.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max [expr {0.4 * $::env(CORE_PERIOD_PS)}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# A fan-out limit makes repair build trees for scan_en and the stage
# direction bits in place of long chains.
set_max_fanout 24 [current_design]

source $::env(PLATFORM_DIR)/setRC.tcl
