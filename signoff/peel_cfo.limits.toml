# Peel-CFO partition hand-off sheet: the block's sign-off targets.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # 0.77 V, 0 C: hold
role = "fast"

[limits]
ir_drop_pct = 2                # static, per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_128x64 = 2.5 }   # each active SRAM

# CLOCKS: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042             # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.3]  # setup 3% of the period

# CLOCKS: scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS: functional mode, by interface
[[timing.port]]
name = ["s_axis_*"]            # west: sample stream
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
[[timing.port]]
name = ["peak_*"]              # west: coarse peaks
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
[[timing.port]]
name = ["cand_*"]              # east: candidate results
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
[[timing.port]]
name = ["retune_*"]            # east: retune word, across the die
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]   # north: register ring on ring_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PORTS: all others, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT: one candidate every 576 core_clk cycles at four lanes
[[goal]]
figure = "bench_candidate_cycles"
max = 576

# OUTLINE: fixed at RTL freeze, a 1.6:1 core at 52% utilization
# (core 195.264 x 122.040 um, die 199.584 x 126.360 um)
[[goal]]
figure = "die_area_um2"
max = 25220
