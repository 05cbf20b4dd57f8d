# GRADE
# core_clk's period in ps comes from the environment: flow/config.mk gives
# the layout's period to the flow, and the sign-off configuration gives each
# grade's through the mode's variables (1,105.92 MHz: 904.2 ps; 1,228.80 MHz:
# 813.8 ps).
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_clk_period $::env(CORE_PERIOD_PS)

# CLOCKS
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Functional use: the scan flops take D and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.tcl

# PORTS: SAMPLE STREAM, WEST
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# PORTS: COARSE PEAKS, WEST
set_input_delay {*}$core -max 450 [get_ports {peak_data* peak_valid}]
set_input_delay {*}$core -min 0 [get_ports {peak_data* peak_valid}]
set_output_delay {*}$core -max 450 [get_ports peak_ready]
set_output_delay {*}$core -min 0 [get_ports peak_ready]

# PORTS: CANDIDATE RESULTS, EAST
set_output_delay {*}$core -max 450 [get_ports {cand_data* cand_valid}]
set_output_delay {*}$core -min 0 [get_ports {cand_data* cand_valid}]
set_input_delay {*}$core -max 450 [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]

# PORTS: RETUNE WORD, EAST
set_output_delay {*}$core -max 490 [get_ports {retune_word* retune_valid}]
set_output_delay {*}$core -min 0 [get_ports {retune_word* retune_valid}]
set_input_delay {*}$core -max 490 [get_ports retune_ready]
set_input_delay {*}$core -min 0 [get_ports retune_ready]

# PORTS: REGISTER RING, NORTH
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# PORTS: SCAN, SOUTH
# Chain 0 runs on ring_clk and chains 1 to 7 on core_clk, each at 40% of its
# clock's period.
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * $core_clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
