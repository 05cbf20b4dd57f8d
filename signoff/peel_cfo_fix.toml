# Release 1.5: the fix of the command and capture flags and of the
# synchronizer flavour, as an ECO on the final layout of release 1.4. The RTL,
# bench, cases and model are 1.3's patched copies with the patches of fix/ on
# top, under build/fix/src, and their synthesis is the equivalence reference.
# Each grade is a variant as in signoff/peel_cfo.toml.
include = ["signoff/peel_cfo.limits.toml", "signoff/fix_grade_$grade.toml", "signoff/fix_design.toml"]
name = "peel_cfo_fix-$grade"

[vars]
grade = "1v0"
patience = 4

[files]
synth = "build/fix/synth/1_synth.v"
odb = "build/fix/flow/7_finish.odb"
gds = "build/fix/flow/7_finish.gds"

# FROZEN LAYOUT
# The fix takes spares of 1.4 for its logic and swaps the 16 synchronizer
# flops to LVT in place, so the base layers are 1.4's but for those flops,
# every clock sink stays on its leaf, and the block keeps its abstract. The
# goals below still count the flops as resized and not moved.
[frozen]
start = "build/spare/flow/7_finish.odb"
keep = ["base_layers", "ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["*first_stage_reg", "core_reset_n_reg", "ring_reset_n_reg", "core_reset_n_in_ring_reg", "ring_reset_n_in_core_reg",
          "u_command_sink.request_sync_reg", "u_status_sink.request_sync_reg", "u_command_source.acknowledge_sync_reg",
          "u_status_source.acknowledge_sync_reg"]
reason = "release 1.5 rewires spare cells of release 1.4 in the metal layers and swaps the 16 synchronizer flops to their LVT flavour of the same footprint; the data clock gate's enable is the only clock-tree pin that changes net"

# GOALS
# Nothing added, removed or moved, and the 16 synchronizer flops resized.
# The edit touches 11 to 13 nets: three new ones, seven of 1.4 and the tie
# nets of the spares that it takes. The router moves some neighbours too,
# 53 for 19 edited nets in the trial of a metal-only fix on 1.4.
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
min = 16
max = 16

[[goal]]
figure = "nets_rerouted"
max = 100
