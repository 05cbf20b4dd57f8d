# Grade 1v0 of the release 1.3 ECO: core_clk at 1,105.92 MHz (904.2 ps).
design = "eco/design_1v0.json"

[vars]
core_period_ps = "904.2"
