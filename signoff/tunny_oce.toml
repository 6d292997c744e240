# ======================================================================
# tunny_oce.toml        Sign-off configuration for tunny_oce
# ======================================================================

include = "signoff/tunny_oce.limits.toml"
design  = "design.json"

# The build folder can be named per run: -D build=build/other
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

# The kit's fakeram models OR a write into the old word, and its 256x256
# view is an empty stub, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# ======================================================================
# Scan
# ======================================================================

# In functional mode scan_in is held at 0 by the SoC (case analysis in
# the constraints) and scan_out is not sampled. Both keep the stream
# ports' budgets, so the chain ends are timed like any port register.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in the layout"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and ring_clk flops"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[18]", "s_axis_tuser[19]", "s_axis_tuser[20]",
          "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]"]
reason = "TUSER bits 23 to 18 are ignored on input (Tunny-OCE Interface Specification, section 2.1)"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through oce_reset_sync in the core and in the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.command_request", "u_ring_node.snapshot_ack",
          "u_ring_node.command_ack", "u_ring_node.snapshot_request",
          "u_ring_node.core_reset_clocked_n"]
reason = "request and acknowledge of the command and status snapshot handshakes, and the ring end's clocked copy of the core reset that releases the snapshot hold, each through oce_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_code*", "u_ring_node.request_count*",
          "u_ring_node.ack_result*", "u_ring_node.snapshot_data*"]
reason = "handshake data, held stable from before its request rises until the acknowledge returns"
