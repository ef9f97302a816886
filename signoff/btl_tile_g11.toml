# Tile btl_tile at the 1.1 GHz grade with its four hardened lanes
include = "signoff/btl_tile_g11.limits.toml"
design = "designs/btl_tile_g11.json"

[vars]
lane_views = "build/g11/lane"

[files]
synth = "build/g11/tile/synth.v"
def = "build/g11/tile/final.def"
gds = "build/g11/tile/final.gds"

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
lef = "build/g11/lane/btl_lane.lef"
gds = "build/g11/lane/final.gds"
lib = { SS = "$lane_views/btl_lane.lib", TT = "$lane_views/btl_lane_tt.lib", FF = "$lane_views/btl_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
