# ==============================================================================
# vse_tile_eco4.toml
# Sign-off configuration of vse_tile, late change 4
# ==============================================================================

include = ["signoff/vse_tile.limits.toml", "signoff/vse_tile.sources.toml"]
design  = "build/vse_tile_eco4/src/design.json"

[files]
synth = "build/vse_tile_eco4/1_synth.v"
def   = "build/vse_tile_eco4/final.def"
gds   = "build/vse_tile_eco4/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan ports stay timed in the functional mode, where the limits give them
# no budget. They take that of the west links, which they stand beside.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "hresetn", "por_n"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_bridge.request", "u_ahb.u_bridge.acknowledge"]
reason = "four-phase bridge handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.core_reset_alone"]
reason = "core reset flag for the sticky fabric status bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_bridge.held_index", "u_ahb.u_bridge.held_write", "u_ahb.u_bridge.held_wdata"]
reason = "register index and write data held while the request is high, used once the request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_bridge.acknowledge_error", "u_ahb.u_bridge.acknowledge_rdata"]
reason = "outcome and read data held while the acknowledge is high, used once the acknowledge is seen"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["result_data[23]", "result_data[55]", "result_data[56]", "result_data[57]",
          "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]",
          "result_data[62]", "result_data[63]"]
reason = "reserved result bits, which are 0"

# IDLE and BUSY both have htrans[1] low, and neither starts a transfer
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by htrans[1] alone"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/vse_tile_eco4/src/tests/cases"
