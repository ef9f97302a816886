# Clock branch of the scan port stages, sourced by the tree stage once the constraints are read again

# The stages stand in the strip at the west end, beyond u_lane0, where the builder's leaves clocked them 60 to
# 75 ps after the port registers' mean. They get a branch of their own: a trunk that leaves the tree in the
# channel between u_lane0 and u_lane1, where the builder brings the clock for u_lane0, crosses u_lane0 to a
# driver in the strip, and leaf buffers along the strip. No cell can stand over a lane, so the span over
# u_lane0 is driven by a BUFx16f. The tap in the channel and delay buffers behind it then bring the stages to
# the port registers' mean. The branch is LVT, so that the route stage can move it either way by the
# threshold voltage of its buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_buffer BUFx16f_ASAP7_75t_L
set leaf_buffer BUFx8_ASAP7_75t_L
set stage_delay_buffer BUFx2_ASAP7_75t_L
set stages_per_leaf 10
set scan_tolerance 6.0

# Stages on clk
# One input and one output stage a chain, found by name. The stages of chain 20 run on cfg_clk and are left
# to its own tree.
set stage_pins [scan_stage_pins]
if {![llength $stage_pins]} {
  error "no scan port stage found on clk"
}
set stage_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp $scan_stage_pattern [$inst getName]]} {
    dict set stage_insts [string map {\\ {}} [$inst getName]] $inst
  }
}
set stage_iterms {}
foreach pin $stage_pins {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  lappend stage_iterms [[dict get $stage_insts $name] findITerm CLK]
}
set port_pins [port_register_pins clk]

# Old leaves
# The stages leave their leaf nets, and buffers left without a load go.
foreach iterm $stage_iterms {
  set net [$iterm getNet]
  $iterm disconnect
  remove_unloaded_buffers $net
}

# Places
proc bbox_um {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}
lassign [bbox_um [$block findInst u_lane0]] lane0_left lane0_bottom lane0_right
lassign [bbox_um [$block findInst u_lane1]] lane1_left
set strip_x [expr {$lane0_left / 2.0}]

set stages {}
foreach iterm $stage_iterms {
  lassign [bbox_um [$iterm getInst]] left bottom right top
  lappend stages [list [expr {($bottom + $top) / 2.0}] $iterm]
}
set stages [lsort -real -index 0 $stages]
set stage_y [expr {[tcl::mathop::+ {*}[lmap stage $stages {lindex $stage 0}]] / [llength $stages]}]

# Taps
# Nets of the ungated tree with a buffer in the channel, and no flop, clock gate or lane pin among their
# loads, so that no leaf and no lane pin gets the extra load. Each is a tap at that buffer's place, with the
# arrival at it.
set root_net [[$block findBTerm clk] getNet]
set taps {}
set queue [list $root_net]
set seen [dict create [$root_net getName] 1]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set in_channel {}
  set feeds_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($units)}]
    if {![string match BUF* $master]} {
      set feeds_flops 1
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {![dict exists $seen [$output getName]]} {
      dict set seen [$output getName] 1
      lappend queue $output
    }
    if {$x > $lane0_right && $x < $lane1_left} {
      lappend in_channel $iterm
    }
  }
  if {!$feeds_flops && [llength $in_channel]} {
    set load [lindex $in_channel 0]
    lassign [$load getAvgXY] found x y
    set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    lappend taps [list $arrival $net $x $y]
  }
}
if {![llength $taps]} {
  error "no clock net reaches the channel beside u_lane0"
}
set taps [lsort -real -decreasing -index 0 $taps]

# Branch
# Built first from the earliest tap, which gives its delay.
proc move_tap {tap_buffer net x y} {
  set input [$tap_buffer findITerm A]
  $input disconnect
  $input connect $net
  $tap_buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $tap_buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}
lassign [lindex $taps end] arrival net x y
set tap_net [place_clock_buffer $trunk_buffer scan_clock_tap [expr {$x / double($units)}] \
  [expr {$y / double($units)}] $net]
set tap_buffer [$block findInst scan_clock_tap]
set strip_net [place_clock_buffer $trunk_buffer scan_clock_strip $strip_x $stage_y $tap_net]

# Leaves along the strip
# The stages of the lanes' chains stand close together and those of the top's chains further north, so
# the stages are split where they stand more than 10 um apart, and each group into leaves of at most ten.
set groups {}
set group {}
foreach stage $stages {
  if {[llength $group] && [lindex $stage 0] - [lindex $group end 0] > 10.0} {
    lappend groups $group
    set group {}
  }
  lappend group $stage
}
lappend groups $group
set leaf_count 0
foreach group $groups {
  set leaves [expr {int(ceil([llength $group] / double($stages_per_leaf)))}]
  set per_leaf [expr {int(ceil([llength $group] / double($leaves)))}]
  for {set first 0} {$first < [llength $group]} {incr first $per_leaf} {
    set members [lrange $group $first [expr {$first + $per_leaf - 1}]]
    set leaf_y [expr {[tcl::mathop::+ {*}[lmap stage $members {lindex $stage 0}]] / [llength $members]}]
    set leaf_net [place_clock_buffer $leaf_buffer scan_clock_leaf_$leaf_count $strip_x $leaf_y $strip_net]
    foreach stage $members {
      [lindex $stage 1] connect $leaf_net
    }
    incr leaf_count
  }
}
detailed_placement
estimate_parasitics -placement

# Target
# The stages' clock runs over two lanes, so much of its delay is wire, whose delay does not shrink at FF as
# the cells' does, and one branch can meet the port registers' mean at one corner only. Sign-off holds the
# stages within 50 ps of the mean at every corner, so the branch aims at the mean of its SS and FF errors,
# its offset earlier on this estimate.
set scan_aim [expr {-[dict get $tree_offsets scan_stages]}]
set port_mean(SS) [corner_mean_arrival $port_pins SS]
set port_mean(FF) [corner_mean_arrival $port_pins FF]
proc scan_error {} {
  set error 0.0
  foreach corner {SS FF} {
    set error [expr {$error + ([corner_mean_arrival $::stage_pins $corner] - $::port_mean($corner)) / 2.0}]
  }
  return $error
}
set tap_arrival [get_property [get_pins scan_clock_tap/A] arrival_max_rise]
set branch_error [scan_error]
puts [format "scan port stages: %d on clk, %d leaves; port registers: %d, mean %.1f ps at SS and %.1f ps at FF;\
  branch from a tap at %.1f ps: %+.1f ps" [llength $stage_pins] $leaf_count [llength $port_pins] $port_mean(SS) \
  $port_mean(FF) $tap_arrival $branch_error]

# Tap
# The latest tap that leaves the branch its delay. One that leaves the stages late is given up for the next
# earlier one.
set chosen [lindex $taps end]
foreach tap $taps {
  lassign $tap arrival net x y
  if {$arrival - $tap_arrival + $branch_error > $scan_aim + $scan_tolerance} {
    continue
  }
  move_tap $tap_buffer $net $x $y
  if {[scan_error] <= $scan_aim + $scan_tolerance} {
    set chosen $tap
    break
  }
}
lassign $chosen arrival net x y
move_tap $tap_buffer $net $x $y
puts [format "scan clock tap: %s at %.1f ps, stages %+.1f ps" [$net getName] $arrival [scan_error]]

# Delay buffers between the tap and the trunk take up what is left, one at a time, while each brings the
# stages nearer the target. A buffer adds about 30 ps at SS, so the last is then sized among a few, or taken
# out, for the nearest mean. They are LVT, so that the route stage can move each either way by its threshold
# voltage.
proc add_delay_buffer {index x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::stage_delay_buffer -load_pins [get_pins scan_clock_tap/A] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name scan_clock_delay_$index -net_name scan_clock_delay_$index
  detailed_placement
  estimate_parasitics -placement
  set tap_input [[[ord::get_db_block] findInst scan_clock_tap] findITerm A]
  return [[net_driver [$tap_input getNet]] getInst]
}
proc remove_delay_buffer {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set delay_net [[$buffer findITerm Y] getNet]
  set load [[[ord::get_db_block] findInst scan_clock_tap] findITerm A]
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
  $load connect $upstream
  estimate_parasitics -placement
}
set added 0
set error_now [scan_error]
while {$error_now < $scan_aim - $scan_tolerance && $added < 12} {
  set buffer [add_delay_buffer $added $x $y]
  set best_error [expr {abs($error_now - $scan_aim)}]
  set best_master ""
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([scan_error] - $scan_aim)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  if {$best_master eq ""} {
    remove_delay_buffer $buffer
    break
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  detailed_placement
  estimate_parasitics -placement
  set error_now [scan_error]
  incr added
}

foreach corner {SS FF} {
  set arrivals [lmap pin $stage_pins {corner_arrival $pin $corner}]
  puts [format "scan port stages at %s: %d delay buffers, %.1f to %.1f ps against the port registers' mean of\
    %.1f ps" $corner $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $port_mean($corner)]
}
