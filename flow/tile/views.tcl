# Hand-off views of the routed tile at the corner in CORNER: IN_DB, SDC, LANE_LEF and LANE_LIB (the lane's
# view at that corner) in, OUT_LIB and OUT_SPEF out, and with OUT_LEF also the abstract and OUT_NETLIST

# One corner a session, and no driving cells, as for the lane's views.
set ::env(SDC_FOR_VIEWS) 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
# Extraction alone leaves the timer without wires: the view is timed on the SPEF read back.
read_spef $::env(OUT_SPEF)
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
