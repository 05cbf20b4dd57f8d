# Release 1.4: spare cells on the final layout of release 1.3. The function
# is 1.3's, so the RTL, bench, cases and model are 1.3's patched copies under
# build/eco/src, and 1.3's synthesized netlist is the equivalence reference.
# Each grade is a variant as in signoff/peel_cfo.toml.
include = ["signoff/peel_cfo.limits.toml", "signoff/eco_grade_$grade.toml"]
name = "peel_cfo_spares-$grade"

[vars]
grade = "1v0"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/spare/flow/7_finish.odb"
gds = "build/spare/flow/7_finish.gds"

# FROZEN LAYOUT
# Every cell, connection and clock sink of 1.3 stays, and the block keeps
# its abstract. The spares and their ties are the only new cells.
[frozen]
start = "build/eco/flow/7_finish.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are the only change of release 1.4; spare flops are new clock sinks on leaves of 1.3"

# GOALS
# The plan's count of spares and ties, no cell of 1.3 removed, moved or
# resized, and the rerouted nets within about 5% of 1.3's nets.
[[goal]]
figure = "cells_added"
min = 1568
max = 1568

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
max = 3000

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/macros/fakeram7_128x64.sv"]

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
