# Grade 1v0 of the release 1.5 fix: core_clk at 1,105.92 MHz (904.2 ps).
design = "fix/design_1v0.json"

[vars]
core_period_ps = "904.2"
