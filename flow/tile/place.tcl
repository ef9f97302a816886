# Tile placement: IN_DB, SDC, LANE_LEF and LANE_LIB in, OUT_DB, OUT_DEF and OUT_NETLIST out

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/tile/scan.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT_DB)]
set_routing_layers -signal M2-M7 -clock M2-M7

# Global placement
# The top's own logic fills only a small part of the top region. A density of 0.6 keeps the crossbar
# registers close to the lane pins instead of spreading them over the whole region.
set density 0.6
global_placement -skip_io -density $density
source $flow_dir/tile/pins.tcl

# The tracker's entry compare logic packed to the target density overflows M2 to M4 in the south of the top
# region. One site of padding on each side spreads it during global placement, and is taken off again
# because the scan port stages stand flush with the taps.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $density
set_placement_padding -global -left 0 -right 0

# Channel contents
# The soft blockages only steer global placement, which still spreads cells over their edges. Every cell
# outside the top region is moved to its nearest edge, where legalization settles it, so the channels keep
# only the repeaters that repair adds later. Cells on the data and output nets of the scan port stages are
# left alone, since they lie on the way between the west strip and a lane.
set beside_stages {}
dict for {port inst} [scan_stage_flops] {
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set beside_stages [[$iterm getInst] getName] 1
      }
    }
  }
}
set top_region_low [[[$block findInst u_lane1] getBBox] xMax]
set top_region_high [[[$block findInst u_lane2] getBBox] xMin]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]
      || [dict exists $beside_stages [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  if {$x < $top_region_low} {
    $inst setLocation $top_region_low $y
    incr moved
  } elseif {$x + $width > $top_region_high} {
    $inst setLocation [expr {$top_region_high - $width}] $y
    incr moved
  }
}
puts "cells moved into the top region: $moved"

# Spare cells
# Islands stand on a 40 um grid over the top's logic and wherever a cell is left more than 24 um from one,
# and the tracker and each crossbar get islands of their own. From this point to the routed top of release
# 1.1 the logic grew by 11% (42,500 to 47,000 cells without hold buffers), and the count allows for 25%.
# Repair later fills the two channels and the west strip with repeaters (4,800 in release 1.1), so each
# gets four islands along it. The soft blockages over the lanes would count those columns as taken, so
# they are lifted while the islands are placed. The spare flops are on clk and join the chains below.
set lane_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend lane_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set spare_islands [place_spare_islands -clock [[[$block findBTerm clk] getNet] getName] -scan_enable scan_en \
  -pitch 40 -reach 24 -share 0.01 -growth 0.25 -array {u_tracker.*} -halo {1.08 0.54}]

# Two islands for a unit, at the centroids of the halves of its cells along its longer side
proc unit_islands {list_name pattern} {
  upvar 1 $list_name islands
  set members {}
  foreach point [spare_logic_points] {
    if {[string match $pattern [lindex $point 2]]} {
      lappend members $point
    }
  }
  if {[llength $members] < 2} {
    error "only [llength $members] cells match $pattern"
  }
  set by_x [lsort -real -index 0 $members]
  set by_y [lsort -real -index 1 $members]
  set sorted [expr {[lindex $by_x end 0] - [lindex $by_x 0 0] >= [lindex $by_y end 1] - [lindex $by_y 0 1] ? \
    $by_x : $by_y}]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [spare_centroid $group] x y
    spare_add_island islands $x $y "[llength $group] cells of $pattern"
  }
}
unit_islands spare_islands {u_step_xbar.*}
unit_islands spare_islands {u_reply_xbar.*}

set units [$block getDbUnitsPerMicron]
set lane_boxes {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_lane$index] getBBox]
  lappend lane_boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
}
set columns [list [expr {[lindex $lane_boxes 0 0] / 2.0}] \
  [expr {([lindex $lane_boxes 0 1] + [lindex $lane_boxes 1 0]) / 2.0}] \
  [expr {([lindex $lane_boxes 2 1] + [lindex $lane_boxes 3 0]) / 2.0}]]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
foreach x $columns {
  foreach eighth {1 3 5 7} {
    spare_add_island spare_islands $x [expr {$die_height * $eighth / 8.0}] "column at x $x um"
  }
}
foreach box $lane_blockages {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
global_connect
puts "spare islands in the top: [llength $spare_islands]"

# Scan chains
# Chains 16 to 19 take the top's clk flops and chain 20 its cfg_clk flops, each from its input stage to its
# output stage in the west strip.
set clk_flops {}
set cfg_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  # The output stages of the top's chains are scan flops too, but they end the chains beside their pins.
  if {[scan_stage_port [$inst getName]] ne ""} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk {lappend clk_flops $inst}
    cfg_clk {lappend cfg_flops $inst}
    default {lappend other_flops $inst}
  }
}
if {[llength $other_flops]} {
  error "scan flops on neither clk nor cfg_clk: [lmap inst [lrange $other_flops 0 4] {$inst getName}]"
}
set sync_first_stage {*stage_1*}
set strip_height 8.0
set stages [scan_stage_flops]
set lengths [stitch_domain_chains $clk_flops 16 4 $strip_height $sync_first_stage $stages]
lappend lengths {*}[stitch_domain_chains $cfg_flops 20 1 $strip_height $sync_first_stage $stages]
puts "scan chain lengths: $lengths"
set chain_file [open $report_dir/scan_chains.txt w]
foreach {chain length} $lengths {
  puts $chain_file "$chain $length"
}
close $chain_file

# Ports and electrical repair
# scan_en is held by case analysis, which keeps repair from buffering it, so the case is lifted while the
# electrical repair builds its tree to every scan flop and clock gate. The layout is made in functional mode.
set scan_value 0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves rst_n alone, since it feeds the reset synchronizers' clear pins, but every switching port
# needs its own buffer at sign-off.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net rst_n -buffer_name rst_n_port -net_name rst_n_buffered
repair_design
set_case_analysis $scan_value [get_ports scan_en]

# scan_en tree
set tree_buffers 0
set tree_sinks 0
set nets [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        incr tree_buffers
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr tree_sinks
      }
    }
  }
  set nets $next
}
puts "scan_en tree: $tree_buffers buffers, $tree_sinks sinks"
detailed_placement

# Setup repair
# Repair first with LVT and RVT. SLVT is freed only if setup still fails, so that it goes to the paths that
# need it.
estimate_parasitics -placement
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $barred_cells
  repair_timing -setup
  set_dont_use $slvt_cells
}

# Setup repair rebuffers long nets and can leave some of them over the slew limit, so the electrical repair
# runs again.
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Channel contents after repair
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  if {$x < $top_region_low || $x > $top_region_high} {
    if {[scan_stage_port [$inst getName]] ne ""} {
      dict incr outside "scan stages"
    } elseif {[string match spare_* [$inst getName]]} {
      dict incr outside "spare cells"
    } elseif {[string match {BUF*} [$master getName]]} {
      dict incr outside repeaters
    } else {
      dict incr outside "other cells"
    }
  }
}
puts "outside the top region: $outside"

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_design_area

# Results
write_results
