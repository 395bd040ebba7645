# DPD adapter, eight-lane derivative: the specification's limits for the top

kind = "block"
kit = "asap7"
cells = 64000

# The 3% static drop is shared between the levels: 1.5% at the top, 1.5% in the tile.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power is read on the bench's sustained workload run. The eight covariance
# banks (1.5 mW each) lie inside the tiles: the tile's own limits give their
# power, and each tile counts here with its own run's.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram_32x46 = 0.5

# Clocks: periods by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.678168

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 10.0

# Clocks: uncertainty, hold and setup

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.075]

# Ports in functional mode

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["tdd_*", "temp_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Ports in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: eight lanes, one update at most every 2048 / 8 + 52 = 308 cycles

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "update_lane_cycles"
value = "(bench_update_cycles - 52) * bench_lanes"
max = 2048

[[goal]]
figure = "bench_turnaround_cycles"
max = 28

# Outline fixed at RTL freeze: 64% utilization over both levels, 1.4:1, west
# edge long. Cell area at freeze 27,397 um2 (both levels, the tile's eight
# times, and every SRAM), so at most 27,397 / 0.64 = 42,808 um2, about
# 174.9 by 244.8 um.

[[goal]]
figure = "die_area_um2"
max = 42808

# Power recovery of release 3.1: 26% below release 3.0's 182.9 mW, with
# each tile counted at its own run's power

[[goal]]
figure = "power_mw"
max = 135
