# Lane routing: IN_DB and SDC in, OUT_DB and OUT_DEF out, with the router's reports beside OUT_DB

set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set stem [file rootname $::env(OUT_DB)]

# Global route
global_route -allow_congestion -congestion_report_file $stem.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# The constraints are read again on the routed parasitics, which move the mean clock arrival that the
# port budgets count from.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_setup
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $stem.repaired.congestion.rpt

# Detailed route
# The router stops when its rounds no longer reduce the count. What it leaves is repaired in the next stage,
# on this database.
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Hold trim on sign-off's extraction
# Both hold repairs pad ends that already meet their margin, and on the inputs that padding comes out of
# setup at SS. The routed lane is extracted as sign-off extracts it and the constraints are read again, so
# that the port budgets count from the mean clock arrival on those wires.
write_def $stem.trim.def
exec env IN_DEF=$stem.trim.def OUT_SPEF=$stem.trim.spef \
  openroad -no_init -no_splash -exit -threads 8 $flow_dir/lane/extract.tcl >& $stem.trim.log
foreach corner {SS FF} {
  read_spef -corner $corner $stem.trim.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slacks {SS FF}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each hold buffer whose paths keep the floor at both corners without it is taken out, the most padded
# first. Its delay is read off the worst hold path through it at each corner, with 1 ps more for the load
# that its driver takes over. A buffer behind a delay cell stays if it drives more than 4 fF, which would
# then hang on the delay cell's weak output.
set trim_floor 15.0
proc arc_delay {name side} {
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_${side}_$edge] \
      - [get_property [get_pins $name/A] arrival_${side}_$edge]}]
  }
  return $delays
}
proc hold_left {name corner} {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  set path_end [lindex $paths 0]
  foreach point [$path_end points] {
    set arrival([get_full_name [$point pin]]) [$point arrival]
  }
  set loss [sta::time_sta_ui [expr {$arrival($name/Y) - $arrival($name/A)}]]
  return [expr {[sta::time_sta_ui [$path_end slack]] - $loss - 1.0}]
}
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
  }
}
global_route -start_incremental
set kept {weak 0 any 0 FF 0 SS 0 spare 0}
set touched {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  set pin [get_pins $name/Y]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]

  # A buffer next to a spare flop stays, since taking it out could reconnect the flop's pin.
  set beside_spare 0
  foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
    if {[is_spare [[$iterm getInst] getName]]} {
      set beside_spare 1
    }
  }
  if {$beside_spare} {
    dict incr kept spare
    continue
  }
  set upstream [$in_net getFirstDriverInst]
  if {$upstream ne "NULL" && [string match HB* [[$upstream getMaster] getName]]
      && [get_property [get_nets -of_objects $pin] capacitance] > 4.0} {
    dict incr kept weak
    continue
  }
  set loss [tcl::mathfunc::max {*}[arc_delay $name min]]
  if {[get_property $pin slack_min] - $loss < $trim_floor} {
    dict incr kept any
    continue
  }
  if {[hold_left $name FF] < $trim_floor} {
    dict incr kept FF
    continue
  }
  if {[hold_left $name SS] < $trim_floor} {
    dict incr kept SS
    continue
  }
  # One at a time, since an empty or unmatched argument would take out every buffer in the lane.
  set buffer [get_cells -quiet $name]
  if {[llength $buffer] != 1} {
    error "hold buffer $name not found"
  }
  lappend touched [$in_net getName] [$out_net getName]
  remove_buffers $buffer
}
puts "hold buffers taken out on sign-off's extraction: [expr {[llength $touched] / 2}] of [llength $candidates]\
  (kept: $kept)"

# Faster flavours on late inputs
# Where an input path is left with one hold buffer that it can't lose, its buffers and delay cells take a
# faster flavour, one step at a time, until setup at SS reaches the aim, while both corners keep the floor.
# The flavours share one layout, so no wire changes. The aim is 25 ps at 1 ns and follows the period.
set setup_aim [expr {25.0 * $::env(CLK_PERIOD) / 1000}]
proc faster {master} {
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL next]} { return $next }
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L next]} { return $next }
  return ""
}
proc hold_through {pin corner} {
  set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc setup_at {pin} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]]
}
set swaps 0
set late_ends [find_timing_paths -path_delay max -corner SS -slack_max $setup_aim -group_path_count 5000 \
  -endpoint_path_count 1]
foreach path_end $late_ends {
  set start [$path_end startpoint]
  if {![get_property $start is_port]} {
    continue
  }
  set end_pin [$path_end pin]
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 0 [lsearch -exact $pins $start]] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {[is_spare $name]} {
      continue
    }
    while {[setup_at $end_pin] < $setup_aim} {
      set master [[$inst getMaster] getName]
      set next [faster $master]
      if {![regexp {^(BUF|HB)} $master] || $next eq ""} {
        break
      }
      replace_cell $name $next
      if {[hold_through $pin FF] < $trim_floor || [hold_through $pin SS] < $trim_floor} {
        replace_cell $name $master
        break
      }
      incr swaps
    }
  }
}
puts "flavour steps on [llength $late_ends] ends under $setup_aim ps of setup at SS: $swaps"
report_corner_slacks {SS FF}

# Hold floor
# The repairs on estimated wires leave some ends, mostly scan inputs, a few picoseconds short of the
# 8 ps that the lane keeps at FF on sign-off's extraction. Ends under 10 ps here get hold cells, with
# resizing held to the same footprint. All other cells are locked while the new ones are legalized, so
# that no routed pin moves.
set hold_floor 10.0
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_floor -hold_missed_only -match_cell_footprint
set_dont_use $delay_cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "hold cells for ends under $hold_floor ps: [expr {[llength [$block getInsts]] - [dict size $before]}]"
report_corner_slacks {SS FF}

# The joined nets are routed again in full.
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
write_results
