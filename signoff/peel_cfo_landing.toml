# Release 1.6: one M6 landing at each supply via stack whose pads cross, as a
# metal-only ECO on the final layout of release 1.5. The function is 1.5's,
# so the RTL, bench, cases, model and equivalence reference are 1.5's.
include = ["signoff/peel_cfo.limits.toml", "signoff/fix_grade_$grade.toml", "signoff/fix_design.toml"]
name = "peel_cfo_landing-$grade"

[vars]
grade = "1v0"
patience = 4

[files]
synth = "build/fix/synth/1_synth.v"
odb = "build/landing/flow/7_finish.odb"
gds = "build/landing/flow/7_finish.gds"

# FROZEN LAYOUT
# Every cell, net, wire and via of 1.5 stays. Only the supply shapes on M6
# may change.
[frozen]
start = "build/fix/flow/7_finish.odb"
keep = ["netlist", "base_layers", "ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.6 adds supply metal on M6 alone, to the layout that the chip holds as release 1.5"

# GOALS
# No cell changes. The sign-off command counts VDD and VSS as rerouted nets,
# since their M6 shapes change, and no other net may move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2
