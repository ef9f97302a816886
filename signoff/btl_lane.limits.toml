# Lane partition btl_lane, hardened once and placed four times in the tile.
# Its port budgets follow the implementation and stand in signoff/btl_lane.toml.
kind = "block"
kit = "asap7"
cells = 40000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# Outline at RTL freeze: the lane's cells and macros at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 29500
