# Tile routing and fill: IN_DB, SDC, LANE_LEF, LANE_LIB (SS) and LANE_LIB_FF in, OUT_DB, OUT_DEF and OUT_NETLIST out

set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty -corner SS $::env(LANE_LIB)
read_liberty -corner FF $::env(LANE_LIB_FF)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set stem [file rootname $::env(OUT_DB)]

# M5 over the regfile pin edges
# A via from M5 onto a regfile pin leaves its M4 landing against the macro's own M4 obstruction, and the
# router then ran out of room between the pins in one column (54 markers). An M5 obstruction along each
# pin edge, from 70 nm inside the macro to 10 nm outside it, leaves the pins to planar M4 access. The
# obstructions are taken off again once the wires are in.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set inside [expr {round(0.070 * [$block getDbUnitsPerMicron])}]
set outside [expr {round(0.010 * [$block getDbUnitsPerMicron])}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    lappend pin_edges [odb::dbObstruction_create $block $m5 [expr {$edge - $inside}] [$box yMin] \
      [expr {$edge + $outside}] [$box yMax]]
  } else {
    set edge [$box xMin]
    lappend pin_edges [odb::dbObstruction_create $block $m5 [expr {$edge - $outside}] [$box yMin] \
      [expr {$edge + $inside}] [$box yMax]]
  }
}

# Global route
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Over the lanes M6 carries only straight crossings, with no pins to reach, so it keeps less in reserve.
set_global_routing_layer_adjustment M6 0.10
global_route -allow_congestion -congestion_report_file $stem.congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks {SS FF}

# Repair on global routes
# The constraints are read again on the routed parasitics, which move the mean clock arrival that the port
# budgets count from.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
# Global routes read the slews of the long fill wires over the lanes about 20% short of the extracted ones,
# and setup at the west-end ports 10 ps short, so both are repaired with that much in hand. The case on
# scan_en is lifted meanwhile, since repair leaves a net under case analysis alone and the scan enable
# tree's leaves came out 35 ps over the slew limit at SS.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Port buffers
# Setup repair takes out the buffer that placement put at an input whose loads are few (rst_n, query_valid),
# so one is put back at every input port that lost it.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set port_net [$block findNet $name]
  if {$port_net eq "NULL"} {
    error "no net for input port $name"
  }
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] == 0} {
    continue
  }
  set first_load [[[lindex $port_loads 0] getInst] getMaster]
  if {[llength $port_loads] != 1 || ![string match BUF* [$first_load getName]]} {
    set stem_name [regsub -all {[\[\]]} $name _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name ${stem_name}_port \
      -net_name ${stem_name}_buffered
    puts "port buffer put back at $name"
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $stem.repaired.congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks {SS FF}

# Detailed route
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold buffers at the scan input stages
# The estimates misplace the clock of the stages' branch, which runs on wire over two lanes, so hold repair
# pads the scan_in paths well beyond need, and their setup at SS runs out (-9.7 ps at sign-off with +52 to
# +65 ps of hold at FF). On the extracted wires, the hold buffers on each stage's input are taken out from
# the stage backwards while its setup misses the aim and 20 ps of hold is left. Sign-off reads these stages later than this
# extraction does, by about 20 ps at SS and less at FF.
set stage_setup_aim 20.0
set stage_hold_floor 20.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.routed.spef
read_spef -corner SS $stem.routed.spef
read_spef -corner FF $stem.routed.spef
proc arc_delay {inst side} {
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins [$inst getName]/Y] arrival_${side}_$edge] \
      - [get_property [get_pins [$inst getName]/A] arrival_${side}_$edge]}]
  }
  return $delays
}
set trimmed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {scan_in_q\[*} $name]} {
    continue
  }
  set data_pin [sta::find_pin $name/D]
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -to $data_pin -path_delay max -corner SS] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -to $data_pin -path_delay min -corner FF] 0] slack]]
  set net [[$inst findITerm D] getNet]
  while {$setup < $stage_setup_aim} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {![string match hold* [$driver getName]]} {
      continue
    }
    set hold_loss [tcl::mathfunc::max {*}[arc_delay $driver min]]
    if {$hold - $hold_loss < $stage_hold_floor} {
      break
    }
    lappend trimmed [$driver getName]
    set hold [expr {$hold - $hold_loss}]
    set setup [expr {$setup + [tcl::mathfunc::min {*}[arc_delay $driver max]]}]
  }
}
puts "hold buffers taken out in front of the scan input stages: [llength $trimmed]"
if {[llength $trimmed]} {
  global_route -start_incremental
  # One at a time, since an empty or unmatched argument would take out every buffer in the design.
  foreach name $trimmed {
    set buffer [get_cells -quiet $name]
    if {[llength $buffer] != 1} {
      error "hold buffer $name not found"
    }
    remove_buffers $buffer
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
foreach obstruction $pin_edges {
  odb::dbObstruction_destroy $obstruction
}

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
set report [open $stem.drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers} {
  puts "detailed route left $markers violations"
  exit 1
}

# Timing on extracted wires
# The extracted values reach the timer through the SPEF, once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef -corner SS $stem.spef
read_spef -corner FF $stem.spef
report_corner_slacks {SS FF}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $stem.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
report_slvt_share
report_design_area
