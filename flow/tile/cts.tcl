# Tile clock tree and repair: IN_DB, SDC, LANE_LEF, LANE_LIB (SS) and LANE_LIB_FF in, OUT_DB, OUT_DEF and OUT_NETLIST out

# Setup is repaired at SS and hold at FF in one session, so that neither repair undoes the other.
set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/tile/tree_aim.tcl
set_thread_count 8

# Offsets of the tree loop
# Each place aims its offset earlier than its target on this estimate. The offsets come from the previous
# pass's figures on sign-off's extraction, and the first pass aims at the plain estimate.
set tree_offsets [read_tree_offsets [expr {[info exists ::env(TREE_OFFSETS)] ? $::env(TREE_OFFSETS) : ""}]]
puts "tree offsets (ps): $tree_offsets"

# Lane views for the tree builder
# The routed lane's view runs its clock tree path to the latest clock pin, a memory's, about 100 ps after the
# lane's flops at SS. The builder balances the lanes by that path, so it gets a copy of each view whose path
# is the flops' mean insertion delay, written beside the view, plus a margin. The copies differ in that path
# alone, which no timing arc reads. The margin lets the builder err early, because an early lane pin is
# mended below by buffers in front of it, while a late one must be fed anew from further up. The builder
# answers the margin in steps: on the spared lane's views 50 ps gave a tree about 160 ps longer (the top
# flops' mean at 794 ps at SS against 635 ps with 35), which cost 40 ps of setup at the inputs once routed,
# and 25 ps left u_lane3 out of reach. Views of the placed lane carry the mean in their path already.
set work_dir [file dirname $::env(OUT_DB)]
set lane_margin 35.0
foreach {corner lib} [list SS $::env(LANE_LIB) FF $::env(LANE_LIB_FF)] {
  set insertion_file [file rootname $lib].insertion
  if {[file exists $insertion_file]} {
    set lane_mean($corner) [read_insertion $insertion_file]
    set lane_view($corner) $work_dir/lane_tree_[string tolower $corner].lib
    write_tree_view $lib $lane_view($corner) clk [expr {$lane_mean($corner) + $lane_margin}]
  } else {
    set lane_mean($corner) [view_tree_path $lib clk 0]
    set lane_view($corner) $lib
  }
  puts [format "lane flops' insertion delay at %s: %.1f ps (%s)" $corner $lane_mean($corner) $lane_view($corner)]
}

read_lef $::env(LANE_LEF)
read_liberty -corner SS $lane_view(SS)
read_liberty -corner FF $lane_view(FF)
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# Regfile clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well before the flops that feed
# them. Their clock pins are taken off here and hung on the register tree once it is built.
set regfile_clocks [detach_clock_pins fakeregfile_128x64 {wclk rclk}]
puts "regfile clock pins taken off the tree: [llength $regfile_clocks]"

# Spare flops in the channels off the tree
# The builder gave the spare flops in a channel a subtree of their own on the branch to the lane pin there,
# and bypassing the late pin then left it on a net shared with that subtree, with nothing of its own in
# front of it to trim. Their clock pins are taken off here and get buffers of their own below.
proc lane_x_range {index} {
  set box [[[ord::get_db_block] findInst u_lane$index] getBBox]
  return [list [$box xMin] [$box xMax]]
}
set channels [list 0 [list [lindex [lane_x_range 0] 1] [lindex [lane_x_range 1] 0]] \
  3 [list [lindex [lane_x_range 2] 1] [lindex [lane_x_range 3] 0]]]
set channel_spare_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  dict for {index span} $channels {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      dict lappend channel_spare_clocks $index $iterm
    }
  }
}
puts "spare flop clock pins in the channels taken off the tree:\
  [llength [concat {*}[dict values $channel_spare_clocks]]]"

# Clock tree
# The lanes stay on the clock net as sinks, and the builder reads their insertion delay from the view's
# clock tree path. The slew aim at SS leaves room for the 60 ps limit at TT.
set_max_transition 55 -clock_path [all_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -apply_ndr none -balance_levels

# Regfile clock pins on the register tree
set copies [hang_on_leaf_copies $regfile_clocks]
puts "regfile clock pins on copies of leaf buffers: $copies"

# Regfile clock copies over a VDD strap
# A copy at its pin stands at the end of a row segment beside the regfile, about 2.5 um from the nearest M5
# VDD strap of the tile's grid, and at 1.1 GHz its rail read 1.66% of static drop against the tile's 1.5%.
# With RF_CLOCK_ON_STRAP set (the 1.1 GHz grade), each copy is centred on the nearest such strap of its row,
# which adds about 2 um of clock wire.
if {[info exists ::env(RF_CLOCK_ON_STRAP)] && $::env(RF_CLOCK_ON_STRAP)} {
  set straps {}
  set strap_width [ord::microns_to_dbu 0.12]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == $strap_width} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {_[wr]clk_buffer$} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach strap $straps {
      lassign $strap x low high
      if {$centre_y >= $low && $centre_y <= $high && ($best eq "" || abs($x - $centre_x) < $best_distance)} {
        set best $x
        set best_distance [expr {abs($x - $centre_x)}]
      }
    }
    if {$best eq ""} {
      error "no M5 VDD strap in the row of [$inst getName]"
    }
    set x [expr {(($best - [$box getDX] / 2) / $site_width) * $site_width}]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "regfile clock copies centred on M5 VDD straps: $moved"
}

# Spare flops in the channels behind the span into the channel
# Each of a channel's spare flops gets a buffer of its own beside it, fed from the buffer at the end of the
# span that brings the clock over the inner lane. Fed from the span itself their clock pins read 231 ps of
# slew at TT, and with one buffer for two or three flops 167 ps (limit 60 ps).
# The channel lies under the soft blockage over the lanes, so legalisation moved a buffer that stood on
# its flop out of the blockage, 184 um away to the edge of the top region, and its flop's clock pin read
# 260 ps of slew at TT. Each buffer is therefore put into the nearest free gap of a row in the channel and
# fixed there.
proc place_in_channel_gap {inst x y x_low x_high} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set near {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > $x_low && [$other_box xMin] < $x_high \
        && abs([$other_box yMin] - $y) < 6 * [$block getDbUnitsPerMicron]} {
      lappend near [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || abs([$box yMin] - $y) > 5 * [$block getDbUnitsPerMicron]} {
      continue
    }
    lappend candidates [list [expr {abs([$box yMin] - $y)}] $row]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken {}
    foreach other $near {
      lassign $other low high bottom top
      if {$bottom < [$box yMax] && $top > [$box yMin]} {
        lappend taken [list $low $high]
      }
    }
    set best ""
    for {set left [expr {$origin + max(0, ($x_low - $origin + $site - 1) / $site) * $site}]} \
        {$left + $width <= min($x_high, [$box xMax])} {incr left $site} {
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($left - $x) < abs($best - $x))} {
        set best $left
      }
    }
    if {$best ne ""} {
      $inst setOrient [$row getOrient]
      $inst setLocation $best [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free gap in the channel for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

set units [$block getDbUnitsPerMicron]
dict for {index iterms} $channel_spare_clocks {
  set net [[[$block findInst u_lane$index] findITerm clk] getNet]
  lassign [dict get $channels $index] channel_low channel_high
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    set source [net_driver $upstream]
    if {$source eq ""} {
      break
    }
    set x [[[$source getInst] getBBox] xCenter]
    if {$x < $channel_low || $x > $channel_high} {
      break
    }
    set net $upstream
  }
  set count 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set spare_net [place_clock_buffer BUFx4_ASAP7_75t_R u_lane${index}_clk_spare_$count \
      [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}] $net]
    place_in_channel_gap [$block findInst u_lane${index}_clk_spare_$count] $pin_x $pin_y $channel_low \
      $channel_high
    $iterm connect $spare_net
    incr count
  }
  puts "spare flops in the channel beside u_lane$index: [llength $iterms], fed from [$net getName]"
}
global_connect
detailed_placement

# Scan chains by clock gate and leaf
source $flow_dir/tile/scan_order.tcl
order_chains_by_leaf

# The spare flops are on their leaves and chains now, and join the other spares out of every repair.
lock_spare_flops

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which is known only now. The
# parasitics come first, because the reference register is otherwise picked from latencies with no wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Scan port stages
# Built ahead of the lane balance, which then makes up for the load that the branch adds in the channel.
source $flow_dir/tile/scan_clock.tcl

# Lane balance
# A lane's flops are clocked its insertion delay after its clock pin, so the pin must see the clock that
# much before the top's flops. That delay is the flops' mean at zero slew plus what the view's clock tree
# path gains with the slew at the pin. The builder gets within about 40 ps of it. A pin that is late is
# fed anew from further up its branch, and a pin that is early gets buffers in front of it, one at a time,
# each sized for the nearest arrival, until it is within 3 ps or a buffer no longer helps.

proc lane_pin_target {pin flop_mean lane_mean offset} {
  set insertion [lane_insertion $::env(LANE_LIB) $lane_mean [get_property $pin slew_max]]
  return [expr {$flop_mean - $insertion - $offset}]
}
set flop_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend flop_pins $pin
  }
}
lassign [arrival_summary $flop_pins] flop_mean flop_low flop_high flop_count
puts [format "top flops on clk: %d, arrival %.1f to %.1f ps, mean %.1f ps" \
  $flop_count $flop_low $flop_high $flop_mean]
set tolerance 10.0
set fine_tolerance 3.0
set units [$block getDbUnitsPerMicron]
# The buffers that drive a lane pin alone, the delay buffers and the trim take LVT, so that the route stage
# can move each of them either way by its threshold voltage.
set delay_buffer BUFx12f_ASAP7_75t_L
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L}
set trim_masters [concat $delay_masters BUFx16f_ASAP7_75t_L]
set trim_slew 55.0
# A buffer at the end of a long span is left alone. Changing the driver and the load of the span over u_lane2
# moved u_lane3/clk 27 ps on sign-off's extraction and 8 ps on this estimate.
set trim_reach 40.0
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_delay 45.0
foreach index {0 1 2 3} {
  set pin [get_pins u_lane$index/clk]
  set iterm [[$block findInst u_lane$index] findITerm clk]
  foreach inst [lane_pin_chain $iterm 1e9] {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] _L twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  estimate_parasitics -placement
  set arrival [get_property $pin arrival_max_rise]
  set offset [dict get $tree_offsets u_lane$index]
  set lane_target [lane_pin_target $pin $flop_mean $lane_mean(SS) $offset]

  # A late pin gets a buffer of its own, fed from the nearest net up its branch that leaves it early and
  # placed beside the load of that net that it passes by, and the buffers that drove the pin alone go. If
  # that buffer stands away from the pin, a second one at the pin takes the span's slow edge, since one that
  # drove a span straight into u_lane3/clk left it 280 ps of slew.
  set retapped ""
  set net [$iterm getNet]
  while {$arrival > $lane_target + $fine_tolerance} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set through [$driver getInst]
    set net [[$through findITerm A] getNet]
    if {[get_property [get_pins [$through getName]/A] arrival_max_rise] + $tap_delay > $lane_target} {
      continue
    }
    lassign [$through getLocation] x y
    if {$retapped eq ""} {
      set old_net [$iterm getNet]
      set tap_net [place_clock_buffer $tap_buffer u_lane${index}_clk_tap [expr {$x / double($units)}] \
        [expr {$y / double($units)}] $net]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) > $trim_reach * $units} {
        set tap_net [place_clock_buffer $tap_buffer u_lane${index}_clk_receiver [expr {$pin_x / double($units)}] \
          [expr {$pin_y / double($units)}] $tap_net]
      }
      $iterm disconnect
      $iterm connect $tap_net
    } else {
      set tap [$block findInst u_lane${index}_clk_tap]
      set old_net [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      $tap setLocation $x $y
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[$block findInst u_lane${index}_clk_receiver] eq "NULL"
          && abs($pin_x - $x) + abs($pin_y - $y) > $trim_reach * $units} {
        set tap_net [[$tap findITerm Y] getNet]
        $iterm disconnect
        $iterm connect [place_clock_buffer $tap_buffer u_lane${index}_clk_receiver \
          [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}] $tap_net]
      }
    }
    remove_unloaded_buffers $old_net
    set retapped [$net getName]
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
  }
  set added 0
  while {$arrival < $lane_target - $fine_tolerance && $added < 8} {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name u_lane${index}_clk_delay_$added -net_name u_lane${index}_clk_delay_$added
    estimate_parasitics -placement
    set buffer [[net_driver [$iterm getNet]] getInst]
    set best_error [expr {abs($arrival - $lane_target)}]
    set best_master ""
    foreach master $delay_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([get_property $pin arrival_max_rise] - $lane_target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_master $master
      }
    }
    if {$best_master eq ""} {
      set upstream [[$buffer findITerm A] getNet]
      set delay_net [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      $iterm connect $upstream
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
    incr added
    set arrival [get_property $pin arrival_max_rise]
    set lane_target [lane_pin_target $pin $flop_mean $lane_mean(SS) $offset]
  }

  # Fine trim
  # One buffer moves a pin by 15 to 25 ps. The buffers that drive the pin alone, up to the one at the end of
  # a span, then take one at a time, over two rounds, the master that brings the pin nearest its target, as
  # long as no clock pin on the way gets a slew over the tree's aim, or over what it had if that was more.
  set chain [lane_pin_chain $iterm $trim_reach]
  set trims 0
  set slew_allowed [tcl::mathfunc::max $trim_slew [get_property $pin slew_max] \
    {*}[lmap other $chain {get_property [get_pins [$other getName]/A] slew_max}]]
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $chain {
      set start_master [[$inst getMaster] getName]
      set best_master $start_master
      set best_error [expr {abs([get_property $pin arrival_max_rise] - $lane_target)}]
      foreach master $trim_masters {
        if {$master eq $start_master} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([get_property $pin arrival_max_rise] - $lane_target)}]
        set slew [tcl::mathfunc::max [get_property $pin slew_max] \
          {*}[lmap other $chain {get_property [get_pins [$other getName]/A] slew_max}]]
        if {$error < $best_error - 0.2 && $slew <= $slew_allowed} {
          set best_error $error
          set best_master $master
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      estimate_parasitics -placement
      if {$best_master ne $start_master} {
        incr trims
      }
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  puts [format "u_lane%d/clk: arrival %.1f ps against %.1f ps (slew %.1f ps), fed anew from %s, %d delay\
    buffers added, %d of %d buffers that drive it alone resized" $index $arrival $lane_target \
    [get_property $pin slew_max] [expr {$retapped eq "" ? "none" : $retapped}] $added $trims [llength $chain]]
}
detailed_placement
report_clock_skew -digits 1

# Tree buffers fixed
# Legalisation after setup repair pushed the tree's buffers in the channels up to 15 um aside, among the
# repeaters it adds there, and u_lane0/clk came 16 ps later than it was balanced. The buffers therefore
# stay where they were balanced, in this stage and the next.
set fixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_|scan_clock_|u_lane[0-3]_clk_)} $name] || [regexp {_[wr]clk_buffer$} $name]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree buffers fixed in place: $fixed"

# Setup repair
estimate_parasitics -placement
repair_design
repair_setup
detailed_placement

# Hold repair
# The scan input stages are left to the route stage's hold repair. This estimate puts their clock about
# 50 ps late at FF, and the padding it asked for cost them their setup at SS (-9.7 ps at sign-off, with +52
# to +65 ps of hold at FF).
set stage_inputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {scan_in_q\[*} $name]} {
    lappend stage_inputs [sta::find_pin $name/D]
  }
}
if {[llength $stage_inputs] != 20} {
  error "expected 20 scan input stages on clk, found [llength $stage_inputs]"
}
set_false_path -hold -to $stage_inputs
estimate_parasitics -placement
# Hold repair may use the HB delay cells, as in the lane, so that one cell covers what took three or four
# buffers.
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
set report_dir [file dirname $::env(OUT_DB)]
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/cts_hold_ff.rpt
report_checks -path_delay min -corner SS -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/cts_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_corner_slacks {SS FF}
report_tns -max -digits 1
report_tns -min -digits 1
report_slvt_share
report_design_area

# Aim of the tree
set lane_views [dict create SS [list $::env(LANE_LIB) $lane_mean(SS)] FF [list $::env(LANE_LIB_FF) $lane_mean(FF)]]
write_tree_figures $::env(TREE_AIM) [tree_figures $lane_views] "the tree stage's placement estimate"

# Results
write_results
