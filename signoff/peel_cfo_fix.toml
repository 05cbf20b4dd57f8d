# Release 1.5: the fix of the command and capture flags and of the
# synchronizer flavour, as an ECO on the final layout of release 1.4. The RTL,
# bench, cases and model are 1.3's patched copies with the patches of fix/ on
# top, under build/fix/src, and their synthesis is the equivalence reference.
# Each grade is a variant as in signoff/peel_cfo.toml.
include = ["signoff/peel_cfo.limits.toml", "signoff/fix_grade_$grade.toml"]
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

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["build/fix/src/tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched after global placement; scan_out is tied low in the RTL and rewired to the chain ends"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["command_acknowledge_reg", "command_request_reg", "status_acknowledge_reg", "status_request_reg"]
modes = ["func"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset pin into the core domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset pin into the ring domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_reg", "ring_reset_n_reg"]
modes = ["func"]
reason = "each synchronized reset crosses into the other domain through a two-flop synchronizer, so that the far side abandons its half of a handshake"

[[crossing]]
scheme = "qualified"
from = ["command_held[*]_reg", "u_sequencer.command_two_pass_reg"]
modes = ["func"]
reason = "command and configuration held in the ring domain while request and acknowledge are low, taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["status_held[*]_reg", "u_ring_node.status_saturated_reg"]
modes = ["func"]
reason = "status snapshot held in the core domain while request and acknowledge are low, taken by the ring node when the synchronized request rises; synthesis names the held word's saturated bit after the ring node's input"

[[crossing]]
scheme = "other"
from = ["command_acknowledge_reg", "command_request_reg", "status_acknowledge_reg", "status_request_reg", "core_rst_n", "ring_rst_n", "core_reset_n_reg", "ring_reset_n_reg", "command_held[*]_reg", "u_sequencer.command_two_pass_reg", "status_held[*]_reg", "u_ring_node.status_saturated_reg"]
modes = ["shift"]
reason = "in shift mode the scan multiplexers of the synchronizer flops are live and the chains carry scan data; the crossings' structure is judged in the functional mode"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every reset is synchronous and every clock gate takes scan_en, so the scan design needs no test-mode bypass; the port is kept for the chip's test controller and is held at 1 by case analysis in shift mode"
