# ============================================================================
# dpd_lane_tile.toml: sign-off configuration of the lane tile
# ============================================================================

include = "signoff/dpd_lane_tile.limits.toml"
design  = "designs/dpd_lane_tile.json"

[files]
synth = "build/dpd_lane_tile/1_synth.v"
def   = "build/dpd_lane_tile/7_final.def"
gds   = "build/dpd_lane_tile/7_final.gds"

# ----------------------------------------------------------------------------
# Pins and outline of release 3.0
# ----------------------------------------------------------------------------

# make rebuilds release 3.0's final DEFs from its release commit.
[frozen]
start  = "build/release_3_0/dpd_lane_tile.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "the top of release 3.1 keeps the floorplan of release 3.0, which places eight copies of the tile and routes to their pins, so the tile keeps 3.0's ports, pin order, pin positions and outline although register gating shrinks its cell area"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------

# The split of the period between the levels: the top's register and wire
# take 400 ps of each hop, the tile's gates and setup the rest.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.400]

# Every input but the lane enable leaves the top 400 ps. The lane's clock
# gate stands at the root of the tile's tree, so the enable gets 250 ps.
[[timing.port]]
name     = ["seq_p1_valid", "seq_p2_valid", "seq_init_valid", "seq_group*", "seq_col*", "seq_s*", "seq_p0*",
            "bcast_q*", "v_*", "rst_n", "lane_index*", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The top's memories, which the tile's bench simulates around it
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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the three chains are inserted after the floorplan, and the RTL ties the scan outputs low"
