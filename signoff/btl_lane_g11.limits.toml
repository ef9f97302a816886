# Lane partition btl_lane at the 1.1 GHz grade: the same RTL, outline and macros as at 1.0 GHz, hardened
# for a clk period of 0.909 ns. Its port budgets follow the implementation and stand in
# signoff/btl_lane_g11.toml.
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
period_ns = 0.909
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

# Macro power scales with the clock: 4 mW and 1.5 mW at 1.0 GHz
[power]
macro_mw.fakeram7_64x256 = 4.4
macro_mw.fakeregfile_64x64 = 1.65

# The outline of the 1.0 GHz grade: the lane's cells and macros at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 29500
