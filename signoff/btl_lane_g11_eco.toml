# ECO revision of the lane at the 1.1 GHz grade: lower-bound descent, patched into the routed base lane
include = "signoff/btl_lane_g11.limits.toml"
name = "btl_lane_g11_eco"
design = "designs/btl_lane_g11_eco.json"

[files]
synth = "build/g11/lane_eco/synth.v"
def = "build/g11/lane_eco/final.def"
gds = "build/g11/lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btl_lane_g11.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btl_lane_g11.sdc"]

# valid inputs that enable a clock gate at the pin: 65% of the period outside, 0.591 ns
[[timing.port]]
name = "disp_valid"
modes = ["func"]
input_ns = [0.05, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bank_valid"
modes = ["func"]
input_ns = [0.05, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reply_valid"
modes = ["func"]
input_ns = [0.05, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_in_valid"
modes = ["func"]
input_ns = [0.05, 0.591]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lane ports: a flop at every pin, 80% of the period outside (0.727 ns), and a register in the top driving
# every input
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.727]
output_ns = [0.0, 0.727]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# the top's regfiles, which the lane's bench runs around it
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["disp_query[138]", "disp_query[139]", "disp_query[140]", "disp_query[141]", "disp_query[142]", "disp_query[143]"]
reason = "opcode bits 7:2 of the query word are reserved and ignored; the dispatch word keeps the query word's layout"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The base lane's routed layout is frozen but for the comparator patch, which rewires spare cells and
# reroutes the nets it touches. Macros and the power grid's wires and vias are compared with the base by the
# project's target check, and the layers below M1 by its metal-only check.
[frozen]
start = "build/g11/lane/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "base_layers"]
reason = "wafers of the base revision are held before M1, so the lower-bound ECO only rewires spare cells and routes the new connections in metal and vias"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200
