# DPD adapter, eight-lane derivative: the specification's limits for the lane tile

kind = "block"
kit = "asap7"
cells = 26000

# The 3% static drop is shared between the levels: 1.5% in the tile, 1.5% at the top.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power is read on the bench's sustained workload run.
[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.5

# Clocks: periods by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.678168

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0

# Clocks: uncertainty, hold and setup

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.020]

# Power recovery of release 3.1: 21% below release 3.0's 17.15 mW, from
# clock gates on the bank's clock pins and on registers that load under an
# enable

[[goal]]
figure = "power_mw"
max = 13.5
