# Grade 1v1 of the release 1.5 fix: core_clk at 1,228.80 MHz (813.8 ps). The
# locked period is a longest, so this grade's period is a goal.
design = "fix/design_1v1.json"

[vars]
core_period_ps = "813.8"

[[goal]]
figure = "period_ns"
max = 0.8138
