# Hand-off views of the routed tile at the corner in CORNER: IN_DB, SDC, SPEF, LANE_LEF and LANE_LIB (the lane's
# view at that corner) in, OUT_LIB out, and with OUT_LEF also the abstract and OUT_NETLIST

# One corner a session, and no driving cells, as for the lane's views.
set ::env(SDC_FOR_VIEWS) 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics of the package, extracted as sign-off extracts them
read_spef $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing view
write_timing_model -library_name btl_tile_$corner -cell_name btl_tile $::env(OUT_LIB)

# Abstract and netlist
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog $::env(OUT_NETLIST)
}
