# Lane route repair, antennas, fill and timing: IN_DB (routed) and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out

set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stem [file rootname $::env(OUT_DB)]

source $flow_dir/lane/markers.tcl

file copy -force [file rootname $::env(IN_DB)].drc.rpt $stem.drc.rpt
repair_markers

# Antennas
check_antennas -report_file $stem.antenna.rpt

# Fill
# Each threshold voltage has its own implant layer, so each gets fill of its own kind.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_results

# A route that leaves violations stops here, since extraction refuses shorts.
set left [llength [route_markers $stem.drc.rpt]]
if {$left} {
  puts "detailed route left $left violations"
  exit 1
}

# Timing on extracted wires
# The values reach the timer through the SPEF, once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stem.spef
}
report_corner_slacks {SS FF}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner SS -group_path_count 3 -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slvt_share
report_design_area
