# Tile btl_tile at the 1.1 GHz grade: top logic, ten SRAMs and four btl_lane_g11 partitions, the same RTL,
# outline, pins and port budgets as at 1.0 GHz, hardened for a clk period of 0.909 ns.
# Each lane's own SRAM power is counted in that lane's run.
kind = "block"
kit = "asap7"
cells = 32000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Every set_max_delay (the clk/cfg_clk crossings and the reset ports) is bounded by one clk period
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The neighbours' delays are wire and logic of fixed length, so the budgets stay in ps at this grade
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power scales with the clock: 1.5 mW at 1.0 GHz
[power]
macro_mw.fakeregfile_128x64 = 1.65

# The outline of the 1.0 GHz grade: four lanes at 50% utilization, the top region and two channels, at 5:1
[[goal]]
figure = "die_area_um2"
max = 161000

[[goal]]
figure = "bench_batch_cycles"
max = 300

[[goal]]
figure = "bench_step_cycles"
max = 11
