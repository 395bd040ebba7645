# ============================================================================
# dpd_adapter_l8.toml: sign-off of the eight-lane top with its tiles
# ============================================================================

include = "signoff/dpd_adapter_l8.limits.toml"
design  = "design.json"

[files]
synth = "build/dpd_adapter/1_synth.v"
def   = "build/dpd_adapter/7_final.def"
gds   = "build/dpd_adapter/7_final.gds"

# ----------------------------------------------------------------------------
# Pins and outline of release 3.0
# ----------------------------------------------------------------------------

# make rebuilds release 3.0's final DEFs from its release commit.
[frozen]
start  = "build/release_3_0/dpd_adapter.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "release 3.1 takes the place of release 3.0 in the chip on new base layers only, so it keeps 3.0's ports, pin order, pin positions and die"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The lane tile, hardened at its own level and signed off first. Its views
# are written from its final layout, one corner per session.
[[macro]]
name  = "dpd_lane_tile"
lef   = "build/dpd_lane_tile/views/dpd_lane_tile.lef"
gds   = "build/dpd_lane_tile/views/dpd_lane_tile.gds"
lib   = { slow = "build/dpd_lane_tile/views/dpd_lane_tile_ss.lib", typical = "build/dpd_lane_tile/views/dpd_lane_tile_tt.lib", fast = "build/dpd_lane_tile/views/dpd_lane_tile_ff.lib" }
report = "build/signoff/dpd_lane_tile/report.json"

# The kit's SRAMs, the covariance bank inside the tile among them
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "dpd_lane_tile/scan_in[0]" = 0, "dpd_lane_tile/scan_in[1]" = 0, "dpd_lane_tile/scan_in[2]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, the RTL ties the scan outputs and the tiles' scan inputs low, and each chain passes through a tile segment between top registers"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Functional mode, register bus to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req_q", "u_ahb_slave.fabric_ready_q"]
reason = "request level of the four-phase handshake and the fabric reset state, each into a two-stage synchronizer of the core"

# Functional mode, core to register bus
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.ack_q", "u_registers.core_ready_q", "u_registers.irq_q"]
reason = "acknowledge level of the handshake, the core reset state and the interrupt level, each into a two-stage synchronizer of the bus slave"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.hold_write_q", "u_ahb_slave.hold_addr_q", "u_ahb_slave.hold_wdata_q", "u_registers.rdata_q"]
reason = "holding registers, loaded only while the handshake is idle and read only after the request or acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, asserted and released through the two-stage reset synchronizer"

# In shift the reset synchronizer passes rst_core_n straight to the core.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "the tester drives rst_core_n in step with both clocks while scan_mode bypasses the reset synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "a word slave with single transfers and no protection levels reads neither attribute, as the interface description states; htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero-wait OKAY"
