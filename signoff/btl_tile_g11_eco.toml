# ECO revision of the tile at the 1.1 GHz grade: the base tile with the ECO lane's views and GDS
include = "signoff/btl_tile_g11.limits.toml"
name = "btl_tile_g11_eco"
design = "designs/btl_tile_g11_eco.json"

[vars]
lane_views = "build/g11/lane_eco"

[files]
synth = "build/g11/tile/synth.v"
def = "build/g11/tile_eco/final.def"
gds = "build/g11/tile_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btl_tile_g11.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btl_tile_g11.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# fixed fields of the AXI read port
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "nodes lie on 256-byte boundaries and every read is one INCR burst of three 64-byte beats, as the interface specification fixes"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "cfg_addr[0]", "cfg_addr[1]"]
reason = "the tile counts three beats for each ID itself and only tells good (OKAY, EXOKAY) from error responses (SLVERR, DECERR) by bit 1; register addresses are word addresses, so bits 1:0 are ignored"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.acknowledge_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through btl_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_address", "u_cfg_port.hold_write", "u_cfg_port.hold_write_data"]
reason = "held on cfg_clk from the request until the acknowledge returns; the clk side samples them only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_hold"]
to = ["u_cfg_port.rdata_q"]
reason = "read data held on clk while the acknowledge level is up; cfg_clk takes it when the synchronized acknowledge arrives"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_reset_sync.stages", "u_reset_sync.stages"]
reason = "rst_n asserts at once and is released through btl_reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stages"]
reason = "cfg_rst_n asserts at once and is released through btl_reset_sync on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stages[2]"]
reason = "the clk side's synchronized reset gates the handshake outputs asynchronously and reaches cfg_clk only through btl_sync, which opens cfg_ack after the clk side is out of reset"

# the hardened lane, by its abstract and its timing views: the routed lane's, or in CI the placed lane's
[[macro]]
name = "btl_lane"
lef = "build/g11/lane_eco/btl_lane.lef"
gds = "build/g11/lane_eco/final.gds"
lib = { SS = "$lane_views/btl_lane.lib", TT = "$lane_views/btl_lane_tt.lib", FF = "$lane_views/btl_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The tile's own layout is the base tile's, unchanged to the last wire, and sign-off refuses a frozen start
# that equals the final layout. The table therefore starts from the base tile's final netlist, and the
# project's target check holds the tile's DEF to the base's, byte for byte. A netlist start measures no
# moves, so the goal counts the cells added.
[frozen]
start = "build/g11/tile/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the ECO changes only the lane, which the tile takes by its views and GDS"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added"
max = 200
