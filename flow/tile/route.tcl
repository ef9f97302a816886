# Tile routing and fill: IN_DB, SDC, LANE_LEF, LANE_LIB (SS) and LANE_LIB_FF in, OUT_DB, OUT_DEF and OUT_NETLIST out

set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/tile/tree_aim.tcl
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
# tree's leaves came out 35 ps over the slew limit at SS. The setup margin, 10 ps at 1 ns, follows the
# period.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [expr {10.0 * $::env(CLK_PERIOD) / 1000}]
set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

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

# Hold buffers on sign-off's extraction
# Hold repair on the estimates pads well beyond what sign-off asks. On the tile of release 1.0.1, 8,577 of
# the 13,433 hold buffers stood on paths with 30 ps or more of hold at sign-off, where repair aimed at 5.
# The layout tool's own extraction reads the clock spans over the lanes 20 to 29 ps short, so the routed
# tile is extracted as sign-off extracts it, and the constraints are read again so that the port budgets
# count from the mean on those wires.
proc read_signoff_parasitics {stem round} {
  global flow_dir
  write_def $stem.$round.def
  exec env IN_DEF=$stem.$round.def LANE_LEF=$::env(LANE_LEF) OUT_SPEF=$stem.$round.spef \
    openroad -no_init -no_splash -exit -threads 8 $flow_dir/tile/extract.tcl >& $stem.$round.log
  read_spef -corner SS $stem.$round.spef
  read_spef -corner FF $stem.$round.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_corner_slacks {SS FF}
}

# Hold trim
# Each hold buffer whose paths keep the floor at both corners without it is taken out, the most padded
# first. Its delay at FF comes from the early arrivals and at SS from the late ones. A buffer behind a
# delay cell stays if it drives more than 4 fF, which would then hang on the delay cell's weak output (one
# such merge gave 301 ps of slew).
read_signoff_parasitics $stem trim
set trim_floor 15.0
# An edge that no clock reaches reads infinite at both pins and is left out.
proc arc_delay {name side} {
  set delays {0.0}
  foreach edge {rise fall} {
    set output [get_property [get_pins $name/Y] arrival_${side}_$edge]
    set input [get_property [get_pins $name/A] arrival_${side}_$edge]
    if {[string is double -strict $output] && [string is double -strict $input]
        && abs($output) < 1e6 && abs($input) < 1e6} {
      lappend delays [expr {$output - $input}]
    }
  }
  return [tcl::mathfunc::max {*}$delays]
}
proc hold_path_slack {pin corner} {
  set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
  }
}
global_route -start_incremental
set kept {weak 0 FF 0 SS 0 spare 0}
set taken_out 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  set pin [get_pins $name/Y]
  set inst [$block findInst $name]

  # A buffer next to a spare stays, since taking it out would reconnect the spare's pin.
  set beside_spare 0
  foreach side_net [concat [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    foreach load [$side_net getITerms] {
      if {[is_spare [[$load getInst] getName]]} {
        set beside_spare 1
      }
    }
  }
  if {$beside_spare} {
    dict incr kept spare
    continue
  }
  set upstream [[[$inst findITerm A] getNet] getFirstDriverInst]
  if {$upstream ne "NULL" && [string match HB* [[$upstream getMaster] getName]]
      && [get_property [get_nets -of_objects $pin] capacitance] > 4.0} {
    dict incr kept weak
    continue
  }
  if {[hold_path_slack $pin FF] - [arc_delay $name min] < $trim_floor} {
    dict incr kept FF
    continue
  }
  if {[hold_path_slack $pin SS] - [arc_delay $name max] < $trim_floor} {
    dict incr kept SS
    continue
  }
  remove_buffers [get_cells $name]
  incr taken_out
}
puts "hold buffers taken out on sign-off's extraction: $taken_out of [llength $candidates] (kept: $kept)"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold repair
# The trim reads each merged wire without its parasitics, and global route's estimate left some input
# ports short at FF, so the routed tile is extracted again and the ends under 10 ps get their buffers.
# Cells that legalisation moves lose their wires, so that the router connects them again.
proc repair_hold_routed {stem round} {
  global block delay_cells
  read_signoff_parasitics $stem $round
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10
  set_dont_use $delay_cells
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "cells moved by legalisation after hold repair ($round): $moved"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
repair_hold_routed $stem repair

# Straight crossings
# Global route's rip-up passes lead some wires across the inner lanes up and down between M6 tracks, up to
# 2.5 times their span, and a repeater can't stand over a lane to mend the slew at the far end. Each
# two-pin net whose load reads more than 280 ps at SS on the extracted wires is routed again along guides
# of its own: a stack at the driver, M6 straight across, and M5 in the channel to the load. Further rounds
# take the wires that the earlier rounds' routing pushed aside. After two, one wire still read 350 ps at
# sign-off when the first had routed 376 nets straight.
set slew_aim 280.0
set split_span 100.0
set split_buffer BUFx12f_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
proc gcell_box {x y} {
  global gcell
  set left [expr {($x / $gcell) * $gcell}]
  set bottom [expr {($y / $gcell) * $gcell}]
  return [list $left $bottom [expr {$left + $gcell}] [expr {$bottom + $gcell}]]
}
proc add_guide {net layer via_layer box {term 0}} {
  set tech [ord::get_db_tech]
  lassign $box left bottom right top
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::Rect $left $bottom $right $top] 0]
  $guide setIsConnectedToTerm $term
}
proc add_stack {net box top} {
  set layers {M1 M2 M3 M4 M5 M6}
  for {set index 0} {[lindex $layers $index] ne $top} {incr index} {
    add_guide $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $box [expr {$index == 0}]
  }
  add_guide $net $top [lindex $layers [expr {$index - 1}]] $box
}
foreach round {slew slew_again slew_last} {
  read_signoff_parasitics $stem $round
  set_max_transition $slew_aim [current_design]
  report_check_types -max_slew -violators -digits 1 > $stem.$round.rpt
  set_max_transition 320 [current_design]
  set report [open $stem.$round.rpt]
  set slew_lines [split [read $report] \n]
  close $report
  set straightened {}
  set left_alone {}
  set violations {}
  foreach line $slew_lines {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
      error "slew report line not read: $line"
    }
    set iterm [[$block findInst [string map {\\ {}} $inst_name]] findITerm $pin_name]
    set net [$iterm getNet]
    if {[$net getName] in $straightened} {
      continue
    }
    set driver [$net getFirstOutput]
    set on_spare 0
    foreach other [$net getITerms] {
      if {[is_spare [[$other getInst] getName]]} {
        set on_spare 1
      }
    }
    lappend violations [list $inst_name $pin_name $iterm $net $driver $on_spare]
  }

  # A load across a lane on a net with other loads near the driver gets a buffer of its own beside the
  # driver, so that the next round can route it straight. One such net (a fill_in_data input of u_lane2
  # and the repeater beyond u_lane2) read 316 ps at sign-off.
  set split 0
  foreach violation $violations {
    lassign $violation inst_name pin_name iterm net driver on_spare
    if {[llength [$net getITerms]] <= 2 || $driver eq "NULL" || ![$iterm isInputSignal] || $on_spare} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    if {abs($load_x - $driver_x) < $split_span * $units} {
      continue
    }
    if {!$split} {
      set locations [dict create]
      foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
      }
      global_route -start_incremental
    }
    insert_buffer -buffer_cell $split_buffer -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]] \
      -buffer_name wire -net_name wire_net
    incr split
  }
  if {$split} {
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        foreach moved_iterm [$inst getITerms] {
          set moved_net [$moved_iterm getNet]
          if {$moved_net ne "NULL" && [$moved_net getSigType] eq "SIGNAL" && [$moved_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$moved_net getWire]
          }
        }
      }
    }
    global_route -end_incremental -allow_congestion
  }

  foreach violation $violations {
    lassign $violation inst_name pin_name iterm net driver on_spare
    if {[$net getName] in $straightened} {
      continue
    }
    if {[llength [$net getITerms]] != 2 || $driver eq "NULL" || ![$iterm isInputSignal] || $on_spare} {
      lappend left_alone $inst_name/$pin_name
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set driver_box [gcell_box $driver_x $driver_y]
    set turn_box [gcell_box $load_x $driver_y]
    set load_box [gcell_box $load_x $load_y]
    add_stack $net $driver_box M6
    set across [lsort -integer [list [lindex $driver_box 0] [lindex $turn_box 0]]]
    add_guide $net M6 M6 [list [lindex $across 0] [lindex $driver_box 1] \
      [expr {[lindex $across 1] + $gcell}] [lindex $driver_box 3]]
    add_guide $net M6 M5 $turn_box
    add_guide $net M5 M6 $turn_box
    set up [lsort -integer [list [lindex $turn_box 1] [lindex $load_box 1]]]
    add_guide $net M5 M5 [list [lindex $turn_box 0] [lindex $up 0] [lindex $turn_box 2] \
      [expr {[lindex $up 1] + $gcell}]]
    add_stack $net $load_box M5
    lappend straightened [$net getName]
  }
  puts "$round: nets routed straight across: [llength $straightened], loads split off: $split"
  puts "$round: pins over $slew_aim ps left alone: $left_alone"
  if {![llength $straightened] && !$split} {
    break
  }
  detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Extraction for the last changes
read_signoff_parasitics $stem setup

# Clock trim on sign-off's extraction
# The spans over the lanes couple to whatever the router lays beside them, so the same tree read up to 22 ps
# apart at a lane pin from one pass to the next. Each lane pin and the scan port stages are brought to their
# aims on the routed wires, here, by the threshold voltage of the buffers that drive them alone, which
# changes no footprint and no wire. The figures before the trim tell the tree loop how far the tree
# stage's estimate was off.
set lane_views [dict create SS [lane_view_entry $::env(LANE_LIB)] FF [lane_view_entry $::env(LANE_LIB_FF)]]
write_tree_figures [file rootname $::env(TREE_FIGURES)].untrimmed.tree [tree_figures $lane_views] \
  "sign-off's extraction of the routed tile, before the clock trim"
proc flavour_trim {insts measure target} {
  set changed 0
  for {set round 0} {$round < 2} {incr round} {
    foreach inst $insts {
      set start_master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $start_master -> stem_name vt]} {
        continue
      }
      set best_master $start_master
      set best_error [expr {abs([{*}$measure] - $target)}]
      foreach flavour {R L SL} {
        set master $stem_name$flavour
        if {$master eq $start_master} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        set error [expr {abs([{*}$measure] - $target)}]
        if {$error < $best_error - 0.2} {
          set best_error $error
          set best_master $master
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      if {$best_master ne $start_master} {
        incr changed
      }
    }
  }
  return $changed
}
set flop_mean [corner_mean_arrival [top_flop_pins] SS]
lassign [dict get $lane_views SS] lane_lib lane_mean
foreach index {0 1 2 3} {
  set pin [get_pins u_lane$index/clk]
  set target [expr {$flop_mean - [lane_insertion $lane_lib $lane_mean [corner_slew $pin SS]]}]
  set before [corner_arrival $pin SS]
  set chain [lane_pin_chain [[$block findInst u_lane$index] findITerm clk] 1e9]
  set changed [flavour_trim $chain [list corner_arrival $pin SS] $target]
  puts [format "clock trim, u_lane%d/clk: %+.1f to %+.1f ps from its target, %d of %d buffers changed" $index \
    [expr {$before - $target}] [expr {[corner_arrival $pin SS] - $target}] $changed [llength $chain]]
}
# The stages are aimed, as in the tree stage, at the mean of their SS and FF errors.
set stage_pins [scan_stage_pins]
set port_pins [port_register_pins clk]
foreach corner {SS FF} {
  set port_mean($corner) [corner_mean_arrival $port_pins $corner]
}
proc stage_error {} {
  set error 0.0
  foreach corner {SS FF} {
    set error [expr {$error + ([corner_mean_arrival $::stage_pins $corner] - $::port_mean($corner)) / 2.0}]
  }
  return $error
}
set branch {}
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]]} {
    lappend branch $inst
  }
}
set before [stage_error]
set changed [flavour_trim $branch stage_error 0.0]
puts [format "clock trim, scan port stages: %+.1f to %+.1f ps from the port registers' mean over SS and FF, %d of\
  %d buffers changed" $before [stage_error] $changed [llength $branch]]
report_corner_slacks {SS FF}

# Early port registers
# At the 1.1 GHz grade the result port stage hung on a leaf 50.8 ps before the port registers' mean at SS,
# beyond sign-off's 5% of the period (45 ps). Where PORT_SKEW_AIM (ps) is set, the port registers that stand
# further than that before the mean at SS get a delay buffer for each leaf net, among them, and the tile is
# legalised and routed again as after hold repair. The 1.0 GHz grade leaves it unset, since its port
# registers stood at most 29.9 ps of 50 ps from the mean.
if {[info exists ::env(PORT_SKEW_AIM)]} {
  set port_mean(SS) [corner_mean_arrival $port_pins SS]
  puts [format "port registers: %d, mean clock arrival at SS %.1f ps" [llength $port_pins] $port_mean(SS)]
  set early [dict create]
  foreach pin $port_pins {
    if {$port_mean(SS) - [corner_arrival $pin SS] > $::env(PORT_SKEW_AIM)} {
      set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
      dict lappend early [[[$inst findITerm CLK] getNet] getName] [list $inst $pin]
    }
  }
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set added 0
  dict for {net_name registers} $early {
    set x 0.0
    set y 0.0
    set pins {}
    foreach register $registers {
      lassign $register inst pin
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double($units) / [llength $registers]}]
      set y [expr {$y + $inst_y / double($units) / [llength $registers]}]
      lappend pins $pin
    }
    insert_buffer -buffer_cell $::env(PORT_DELAY_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name port_clock_delay_$added -net_name port_clock_delay_$added
    puts "port clock delay $added: [llength $registers] early port registers on $net_name"
    incr added
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  read_signoff_parasitics $stem port_delay

  # Late port registers take faster flavours in their leaf buffer and the one above it. Sign-off read the
  # intake's port register, behind its clock gate, 48.2 ps after the mean at SS.
  set port_mean(SS) [corner_mean_arrival $port_pins SS]
  set late [dict create]
  foreach pin $port_pins {
    if {[corner_arrival $pin SS] - $port_mean(SS) > $::env(PORT_SKEW_AIM)} {
      set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver ne ""} {
        dict lappend late [[$driver getInst] getName] $pin
      }
    }
  }
  proc late_error {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [corner_arrival $pin SS] - $::port_mean(SS)}]
    }
    return [expr {$total / [llength $pins]}]
  }
  dict for {name pins} $late {
    set leaf [$block findInst $name]
    set chain [list $leaf]
    set upstream ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set upstream [net_driver [$iterm getNet]]
      }
    }
    if {$upstream ne ""} {
      lappend chain [$upstream getInst]
    }
    set before [late_error $pins]
    set changed [flavour_trim $chain [list late_error $pins] 0.0]
    puts [format "late port registers behind %s: %d, %+.1f to %+.1f ps from the mean at SS, %d buffers changed" \
      $name [llength $pins] $before [late_error $pins] $changed]
  }
  set port_mean(SS) [corner_mean_arrival $port_pins SS]
  set worst 0.0
  foreach pin $port_pins {
    set worst [tcl::mathfunc::max $worst [expr {abs([corner_arrival $pin SS] - $port_mean(SS))}]]
  }
  puts [format "early port registers: %d leaf nets given a delay buffer; port registers now within %.1f ps of\
    their mean at SS" $added $worst]
}

# Hold repair after the trim
# A later clock at the scan port stages costs their input paths hold at FF (+3.3 ps at scan_in_q[4] when
# the trim moved them 45.7 ps), so the ends under 10 ps get buffers once more on the trimmed clock.
repair_hold_routed $stem trimmed
read_signoff_parasitics $stem setup_trimmed

# Threshold voltage for the last setup misses
# SLVT cells have the same footprint and pins, so a cell on a path under the aim at SS changes to its SLVT
# twin without new wires, where all its pins keep 25 ps of hold. The aim, 15 ps at 1 ns, follows the period.
set setup_aim [expr {15.0 * $::env(CLK_PERIOD) / 1000}]
set hold_room_floor 25.0
set swapped 0
for {set round 0} {$round < 30} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_aim]
  set changed 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem_name vt]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [is_spare [get_full_name $cell]]} {
        continue
      }
      set inst [$block findInst [string map {\\ {}} [get_full_name $cell]]]
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      set hold_room 1e9
      foreach cell_pin [get_pins -of_objects $cell] {
        set pin_slack [get_property $cell_pin slack_min]
        if {[string is double -strict $pin_slack] && $pin_slack < $hold_room} {
          set hold_room $pin_slack
        }
      }
      if {$on_clock || $hold_room < $hold_room_floor} {
        continue
      }
      replace_cell $cell ${stem_name}SL
      incr changed
    }
  }
  incr swapped $changed
  if {!$changed} {
    break
  }
}
puts "cells changed to SLVT for setup: $swapped"
report_corner_slacks {SS FF}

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

# Tree on sign-off's extraction
# The tree loop compares these figures with the tree stage's aim.
read_signoff_parasitics $stem tree
set lane_views [dict create SS [lane_view_entry $::env(LANE_LIB)] FF [lane_view_entry $::env(LANE_LIB_FF)]]
write_tree_figures $::env(TREE_FIGURES) [tree_figures $lane_views] "sign-off's extraction of the routed tile"
