# The design of release 1.5 as sign-off reads it: macros, modes, scan,
# crossings and structure. Releases 1.5 and 1.6 include it.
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
