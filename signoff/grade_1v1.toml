# Grade 1v1: core_clk at 1,228.80 MHz (813.8 ps), ten times the sample
# rate. The locked period is a longest, so this grade's period is a goal.
design = "design_1v1.json"

[vars]
core_period_ps = "813.8"

[[goal]]
figure = "period_ns"
max = 0.8138
