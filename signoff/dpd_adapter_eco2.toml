# ============================================================================
# dpd_adapter_eco2.toml: sign-off of release 2.1, metal-only fix
# ============================================================================

include = "signoff/dpd_adapter_eco2.limits.toml"
design  = "build/dpd_adapter_eco2/design.json"

# The synthesized netlist is that of the patched RTL, to which the fixed
# layout is proved equal.
[files]
synth = "build/dpd_adapter_eco2/1_synth.v"
def   = "build/dpd_adapter_eco2/7_final.def"
gds   = "build/dpd_adapter_eco2/7_final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# The fix connects spare cells and moves three revision nets, so the netlist
# and its logic change by design and equivalence with the patched RTL proves
# them. Every cell, fill cell and clock tree cell of release 2.0 stays where
# it is, so only the metal and via masks change.
[frozen]
start  = "build/dpd_adapter/7_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 is a metal-only fix on the base layers of release 2.0, so every cell and fill cell, the clock tree, the ports, pin shapes, pin order and outline must equal those of release 2.0"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The fix touches 18 nets: the inputs and outputs of the 4 spare cells taken,
# the nets that they tap (tref_load_q's and tref_write_q's QN, the core
# reset, drift_go), drift_go's start branch, drift_last and drift_begin_q,
# and the three version nets with the open nets of their pairs. Three of
# them are the pairs' open nets, which carry a single pin and no wire, so
# 15 nets are rerouted. The trial of the fix (run R29) moved no neighbouring
# net, and the bound leaves none.
[[goal]]
figure = "nets_rerouted"
max    = 15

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
# Macros, views from the kit
# ----------------------------------------------------------------------------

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
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the RTL ties the scan outputs low"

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
