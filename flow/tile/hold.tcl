# Tile hold repair at FF: IN_DB (placed), SDC, LANE_LEF and LANE_LIB (the lane view at FF) in, OUT_DB and OUT_DEF out

set ::env(CORNER) FF
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/spares.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
read_sdc $::env(SDC)

set report_dir [file dirname $::env(OUT_DB)]
set_routing_layers -signal M2-M7 -clock M2-M7

# Hold repair
# The worst hold paths run from the query ports into the regfiles, whose 50 ps hold time is the same at every
# corner, so they are repaired at FF, where the cells are fastest. The small margin covers the step from
# placement to global route estimates.
estimate_parasitics -placement
report_worst_slack -min
# The spare flops are kept out of this repair, and freed again after it, because the tree builder must
# reconnect their clock pins.
set spare_flops [get_cells -quiet spare_*_flop]
set_dont_touch $spare_flops
repair_timing -hold -hold_margin 5
unset_dont_touch $spare_flops
detailed_placement
check_placement -verbose

# Timing at FF
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $report_dir/hold_ff.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

# Results
write_results
