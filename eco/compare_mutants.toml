# Mutants of the comparator array alone at the ECO revision, through the lane's bench
include = "signoff/btl_lane.limits.toml"
name = "btl_lane_eco_compare"
design = "designs/btl_compare_array_eco.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "btl_clock_gate"
reason = "unchanged by the ECO and shared with every gated register of the lane"

[[mutants.keep]]
module = "btl_find_first"
reason = "unchanged by the ECO and shared with the context picker"
