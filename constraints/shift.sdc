# GRADE
# The crossing bounds in constraints/common.tcl are one period of the
# functional clock of the grade, as in the functional mode.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "shift.sdc: CORE_PERIOD_PS is not set"
}

# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Test mode is held, while scan_en stays a timed input so that its edges into
# and out of shift are checked at both corners.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# PORTS
# Every port takes 40% of the 10 ns period, against the clock of the
# registers behind it.
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid peak_data* peak_valid cand_ready retune_ready}]
set core_outputs [get_ports {s_axis_tready peak_ready cand_data* cand_valid retune_word* retune_valid}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# PORTS: SCAN
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
