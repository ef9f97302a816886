# Lane clock tree and timing repair: IN_DB and SDC in, OUT_DB and OUT_DEF out

# Setup and hold are repaired with SS and FF loaded in one session, so that neither repair undoes the other.
set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Memory clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well before the flops that feed
# them. Their clock pins are taken off here and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# Copies of the port clock gates
# A clock gate whose enable comes from a port sees its clock earlier than the registers do, by the depth
# of the tree behind it, while the port budget counts from their mean arrival. In the first tree the fill
# gate missed by 116 ps. Such a gate is therefore copied, one copy for each group of nearby registers, so
# that every copy drives its registers directly and stands at the end of the tree.
set gate_group 24
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set from_port [llength [$enable getBTerms]]
  while {!$from_port} {
    set driver ""
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set enable [[$driver findITerm A] getNet]
    set from_port [llength [$enable getBTerms]]
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {!$from_port || [llength $sinks] <= $gate_group} {
    continue
  }

  # Groups in strips across the sinks, ordered along each strip
  set groups [expr {int(ceil([llength $sinks] / double($gate_group)))}]
  set strips [expr {max(1, int(round(sqrt($groups))))}]
  set per_strip [expr {int(ceil([llength $sinks] / double($strips)))}]
  set sinks [lsort -integer -index 2 $sinks]
  set clusters {}
  for {set first 0} {$first < [llength $sinks]} {incr first $per_strip} {
    set strip [lsort -integer -index 1 [lrange $sinks $first [expr {$first + $per_strip - 1}]]]
    set count [expr {int(ceil([llength $strip] / double($gate_group)))}]
    set size [expr {int(ceil([llength $strip] / double($count)))}]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      lappend clusters [lrange $strip $start [expr {$start + $size - 1}]]
    }
  }

  # The first group stays on the gate itself, the others get copies.
  set clock [[$gate findITerm CLK] getNet]
  set gate_enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    # A net may not share its instance's name in the netlist.
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    [$copy findITerm CLK] connect $clock
    [$copy findITerm ENA] connect $gate_enable
    [$copy findITerm SE] connect $test_enable
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set x_sum 0
  set y_sum 0
  foreach sink [lindex $clusters 0] {
    incr x_sum [lindex $sink 1]
    incr y_sum [lindex $sink 2]
  }
  $gate setLocation [expr {$x_sum / [llength [lindex $clusters 0]]}] [expr {$y_sum / [llength [lindex $clusters 0]]}]
  puts "[$gate getName]: [llength $sinks] registers under [llength $clusters] gates"
}
puts "port clock gate copies: $copies"
global_connect
detailed_placement

# Clock tree
# The slew aim at SS leaves room for the 60 ps limit at TT.
set_max_transition 55 -clock_path [all_clocks]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -apply_ndr none
lock_spare_flops

# Memory clock pins on the register tree
# Each macro clock pin gets a twin of the leaf buffer nearest to it, fed from the same net as that buffer,
# so that the macro is clocked with the flops around it. Leaves are buffers that drive flop clock pins and
# are reached from the macro's old clock net through buffers alone, with inverters counted for polarity.
proc clock_leaves {root} {
  set leaves {}
  set seen [dict create [$root getName] 1]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
        set drives_flops 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$drives_flops && !$inverted && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Wire length from a leaf to a memory clock pin
# A wire crosses neither a memory nor the closed gap of a memory stack below M5, so where no L-shaped path
# between the two is free of them, it climbs over them into the band. Measured straight, the nearest leaf
# of the key memories once stood in the east strip, and their clock wire ran round the pointer column
# (290 ps late). A pin lies just inside its memory's edge, so each box is taken 0.1 um smaller.
proc crosses_block {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 10}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    lappend boxes [$obstruction getBBox]
  }
  set found {}
  foreach box $boxes {
    if {[$box xMin] + $margin < $x_high && $x_low < [$box xMax] - $margin
        && [$box yMin] + $margin < $y_high && $y_low < [$box yMax] - $margin} {
      lappend found $box
    }
  }
  return $found
}
proc wire_distance {x y pin_x pin_y} {
  set x_low [expr {min($x, $pin_x)}]
  set x_high [expr {max($x, $pin_x)}]
  set y_low [expr {min($y, $pin_y)}]
  set y_high [expr {max($y, $pin_y)}]
  set distance [expr {$x_high - $x_low + $y_high - $y_low}]
  set across_first [concat [crosses_block $x_low $pin_y $x_high [expr {$pin_y + 1}]] \
    [crosses_block $x $y_low [expr {$x + 1}] $y_high]]
  set along_first [concat [crosses_block $pin_x $y_low [expr {$pin_x + 1}] $y_high] \
    [crosses_block $x_low $y $x_high [expr {$y + 1}]]]
  if {![llength $across_first] || ![llength $along_first]} {
    return $distance
  }
  set top 0
  foreach box [concat $across_first $along_first] {
    set top [expr {max($top, [$box yMax])}]
  }
  return [expr {$x_high - $x_low + abs($top - $y) + abs($top - $pin_y)}]
}

set twin_count 0
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set leaves [clock_leaves $old_net]
  if {![llength $leaves]} {
    error "no leaf buffer of [$old_net getName] for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [wire_distance $x $y $pin_x $pin_y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  set twin [odb::dbInst_create $block [$best getMaster] "${name}_buffer"]
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  set twin_net [odb::dbNet_create $block $name]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  $twin setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $twin setPlacementStatus PLACED
  incr twin_count
}
puts "macro clock pins on twins of leaf buffers: $twin_count"
global_connect
detailed_placement

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which is known only now. The
# parasitics come first, because without them the reference register is picked from latencies with no
# wire. Read that way on global routes, the inputs met hold in the flow and missed by 70 ps at sign-off.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

# Buffers of the key memories
# The placement stage kept these out of its repairs, so that they stay beside their port flops. Their wires
# run about 250 um to the compare channel, where each splits to the two memories of a row. From here on the
# repairs may size the buffers, but their nets stay whole: a setup repair that was free to buffer them gave
# 734 of their 1,036 memory pins a buffer of their own beside the port flops, and so a wire of their own down
# the channel, whose global route then overflowed between the memory columns (up to 289%) and whose detailed
# route diverged.
foreach inst [$block getInsts] {
  if {[string match key_memories* [$inst getName]]} {
    unset_dont_touch [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}

# Setup repair
repair_design
repair_setup
detailed_placement

# Hold repair
# Every input needs about 70 ps of hold delay at SS, since its budget counts from the mean clock arrival
# with no minimum outside the lane. The delay cells, barred elsewhere, do that with a third of the buffers.
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slvt_share

# Results
write_results
report_design_area
