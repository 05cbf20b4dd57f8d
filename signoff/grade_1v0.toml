# Grade 1v0: core_clk at 1,105.92 MHz (904.2 ps), nine times the sample
# rate. The specification's period is the locked limit.
design = "design.json"

[vars]
core_period_ps = "904.2"
