# DERATES
# 5% on every cell and net, and 10% on the SRAMs, whose views are typical
# only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# RESETS
# Each reset pin is asynchronous and enters a two-flop synchronizer in its
# own domain. The pin keeps the 40% budget of that domain's clock, and the
# path to the first stage is bounded by one period of it, with no hold check.
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -max [expr {0.4 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS
# Register to register only: a port on one clock that reaches the other
# domain (scan_en) keeps its ordinary check.
# Ring to core: the command request passes a synchronizer, and the
# configuration it carries is held from before the request until after the
# acknowledge. The bound of one period of the grade's core_clk (CORE_PERIOD_PS, in
# both modes) keeps the held data ahead of the
# synchronized request, and the data has no hold check.
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]

# Core to ring: the acknowledge, the status snapshot and the core reset, under
# the same four-phase handshake in the other direction.
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
