# Tile global route: IN_DB, SDC, LANE_LEF and LANE_LIB in, OUT_DB and OUT_DEF out

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT_DB)]

# Global route
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Over the lanes M6 carries only straight crossings, with no pins to reach, so it keeps less in reserve.
set_global_routing_layer_adjustment M6 0.10
# Congestion is allowed here so that a crowded layout still gets its map. The overflow figure decides.
global_route -allow_congestion -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# Congestion map
# Each gcell gets the use and capacity of its horizontal layers, of its vertical layers and of M6 alone.
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set units [$block getDbUnitsPerMicron]
set routing_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend routing_layers [[ord::get_db_tech] findLayer $name]
}
set map [open $report_dir/groute_congestion.csv w]
puts $map "x_um,y_um,horizontal_use,horizontal_capacity,vertical_use,vertical_capacity,m6_use,m6_capacity"
for {set i 0} {$i < [llength $columns]} {incr i} {
  for {set j 0} {$j < [llength $rows]} {incr j} {
    set use {HORIZONTAL 0 VERTICAL 0}
    set capacity {HORIZONTAL 0 VERTICAL 0}
    foreach layer $routing_layers {
      set direction [$layer getDirection]
      set layer_use [$grid getUsage $layer $i $j]
      set layer_capacity [$grid getCapacity $layer $i $j]
      dict set use $direction [expr {[dict get $use $direction] + $layer_use}]
      dict set capacity $direction [expr {[dict get $capacity $direction] + $layer_capacity}]
      if {[$layer getName] eq "M6"} {
        set m6_use $layer_use
        set m6_capacity $layer_capacity
      }
    }
    puts $map [format "%.2f,%.2f,%g,%g,%g,%g,%g,%g" \
      [expr {[lindex $columns $i] / double($units)}] [expr {[lindex $rows $j] / double($units)}] \
      [dict get $use HORIZONTAL] [dict get $capacity HORIZONTAL] \
      [dict get $use VERTICAL] [dict get $capacity VERTICAL] $m6_use $m6_capacity]
  }
}
close $map

# M6 over the inner lanes
# Every wire of u_lane0 and u_lane3 crosses the inner lane beside it on M6, the only
# horizontal layer above the lanes. We count the nets whose M6 guides span the middle of each inner lane.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitchY]
foreach name {u_lane1 u_lane2} {
  set box [[$block findInst $name] getBBox]
  set middle [$box xCenter]
  set crossing 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide getLayer] eq $m6 && [$guide_box xMin] <= $middle && [$guide_box xMax] >= $middle
          && [$guide_box yMax] > [$box yMin] && [$guide_box yMin] < [$box yMax]} {
        incr crossing
        break
      }
    }
  }
  puts [format "%s: %d nets cross on M6, %d M6 tracks over the lane" $name $crossing \
    [expr {([$box yMax] - [$box yMin]) / $m6_pitch}]]
}

# Timing at SS on global route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/groute_hold.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

# Results
write_results
