# Tile timing ECO on the routed tile: IN_DB (the pass that the tree loop ships), SDC, LANE_LEF, LANE_LIB (SS),
# LANE_LIB_TT and LANE_LIB_FF in, OUT_DB, OUT_DEF and OUT_NETLIST out
#
# The route stage's last steps (hold repair on the trimmed clock, SLVT for setup where 25 ps of hold stay,
# fill) can leave a few ends just under their margin on sign-off's extraction, and a few clock leaves over
# sign-off's clock slew limit at TT. Cells on those paths and the drivers of those leaves change
# threshold voltage only, one step at a time, by the lane ECO's procedures: the flavours of a cell share one
# layout apart from the implant, so no cell moves and no wire changes, and the extraction stays valid.

set ::env(CORNERS) {SS TT FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/spares.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty -corner SS $::env(LANE_LIB)
read_liberty -corner TT $::env(LANE_LIB_TT)
read_liberty -corner FF $::env(LANE_LIB_FF)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set stem [file rootname $::env(OUT_DB)]

# Flavour procedures of the lane's timing ECO
# Only the proc definitions are taken, so that none of the lane stage's steps run here.
set script [open $flow_dir/lane/eco.tcl]
set command ""
foreach line [split [read $script] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $script
foreach name {faster slower output_slack path_cells mend_by_flavour} {
  if {[info procs $name] eq ""} {
    error "the lane ECO's procedure $name was not found"
  }
}

# Sign-off's extraction, read for both corners, with the constraints after it so that the port budgets count
# from the register whose clock arrives nearest the mean on these wires
proc read_signoff_extraction {name} {
  global flow_dir stem
  write_def $stem.$name.def
  exec env IN_DEF=$stem.$name.def LANE_LEF=$::env(LANE_LEF) OUT_SPEF=$stem.$name.spef \
    openroad -no_init -no_splash -exit -threads 8 $flow_dir/tile/extract.tcl >& $stem.$name.log
  foreach corner {SS TT FF} {
    read_spef -corner $corner $stem.$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Margins (ps). Sign-off read the routed 1.1 GHz tile's worst setup 1.1 ps better than this extraction, so
# the setup margin is the tile's aim of 10 ps at 1 ns, which follows the period, and hold keeps its aim of
# 8 ps. A step faster moves a cell's delay at FF by a few picoseconds, so a cell changes where its outputs
# keep the trim floor of 15 ps of hold; a step slower where they keep 40 ps of setup.
set setup_margin [expr {10.0 * $::env(CLK_PERIOD) / 1000}]
set hold_margin 8.0
set hold_guard 15.0
set setup_guard 40.0

read_signoff_extraction before
puts "== before the ECO"
report_corner_slacks {SS FF}
set cells_before [llength [$block getInsts]]

# Clock leaves
# Sign-off holds every register clock pin to 60 ps of slew at TT; clock gates' inputs are not counted. The 1.0 GHz tile of release 1.4 read
# 64.1 ps there at 56 flops of u_step_xbar behind three BUFx8 leaf buffers of 34 to 36 loads. The driver of
# each leaf with a register clock pin over 55 ps at TT steps one threshold voltage faster, which drives the
# same wire harder; the setup and hold steps below then take the earlier clock.
set clock_slew_aim 55.0
for {set round 1} {$round <= 2} {incr round} {
  set_max_transition -clock_path $clock_slew_aim [get_clocks clk]
  sta::with_output_to_variable report {report_check_types -max_slew -violators -corner TT}
  set_max_transition -clock_path 60 [get_clocks clk]
  set leaf_drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/CLK\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> flop]
        || ![regexp {^(DFF|SDF)} [get_property [get_cells $flop] ref_name]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/CLK]] -filter "direction == output"] {
      lappend leaf_drivers [get_full_name [get_property $driver instance]]
    }
  }
  set changed 0
  foreach name [lsort -unique $leaf_drivers] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [$inst isBlock]} {
      error "clock leaf driver $name not found as a cell"
    }
    set next [faster [[$inst getMaster] getName]]
    if {$next eq ""} {
      continue
    }
    puts "  clock leaf: $name [[$inst getMaster] getName] -> $next"
    replace_cell $name $next
    incr changed
  }
  puts "clock round $round: $changed leaf drivers changed"
  if {!$changed} {
    break
  }
}
mend_by_flavour max $setup_margin faster min $hold_guard
mend_by_flavour min $hold_margin slower max $setup_guard
if {[llength [$block getInsts]] != $cells_before} {
  error "the ECO changed the cell count of the routed tile"
}
write_results

puts "== after the ECO"
report_corner_slacks {SS FF}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slvt_share
