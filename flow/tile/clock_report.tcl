# Clock tree figures of a tile database at the corner in CORNER: IN_DB, SDC, LANE_LEF and LANE_LIB in, SPEF optional

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/clock.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Register, regfile and lane clock pins
# A lane's flops are clocked their mean insertion delay after its clock pin, with what the view's clock tree
# path gains from the pin's slew, so that is added to the pin's arrival to compare the lanes with the top's
# flops. Views of the placed lane carry the mean in their path.
set insertion_file [file rootname $::env(LANE_LIB)].insertion
if {[file exists $insertion_file]} {
  set lane_mean [read_insertion $insertion_file]
} else {
  set lane_mean [view_tree_path $::env(LANE_LIB) clk 0]
}
foreach clock {clk cfg_clk} {
  set flops {}
  set regfiles {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend flops $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] \
                 -filter "name == wclk || name == rclk"] {
    if {[get_property $pin arrival_max_rise] ne ""} {
      lappend regfiles $pin
    }
  }
  lassign [arrival_summary $flops] mean low high count
  if {$count eq ""} {
    continue
  }
  puts [format "%s flops: %d clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  if {$clock ne "clk"} {
    continue
  }
  lassign [arrival_summary $regfiles] regfile_mean regfile_low regfile_high regfile_count
  puts [format "clk regfiles: %d clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $regfile_count $regfile_low $regfile_high $regfile_mean]
  foreach index {0 1 2 3} {
    set pin [get_pins u_lane$index/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set insertion [expr {$lane_mean + [view_tree_path $::env(LANE_LIB) clk $slew] \
      - [view_tree_path $::env(LANE_LIB) clk 0]}]
    puts [format "u_lane%d/clk: %.1f ps at the pin (slew %.1f ps), %.1f ps at its flops, %+.1f ps from the top's mean" \
      $index $arrival $slew [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }

  # Port registers and scan port stages
  lassign [arrival_summary [port_register_pins clk]] port_mean port_low port_high port_count
  lassign [arrival_summary [scan_stage_pins]] stage_mean stage_low stage_high stage_count
  puts [format "clk port registers: %d clock pins, %.1f to %.1f ps, mean %.1f ps" \
    $port_count $port_low $port_high $port_mean]
  puts [format "clk scan port stages: %d clock pins, %.1f to %.1f ps, mean %.1f ps, %+.1f to %+.1f ps from the \
port registers' mean" $stage_count $stage_low $stage_high $stage_mean [expr {$stage_low - $port_mean}] \
    [expr {$stage_high - $port_mean}]]
}

# Clock slew at the register and macro clock pins
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] -filter "name == wclk || name == rclk"]] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew ne "INF" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock slew: %.1f ps at %s" $worst_slew $worst_pin]
report_clock_skew -digits 1
