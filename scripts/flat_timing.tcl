# Flat timing of the tile with its four lanes: TILE_NETLIST and LANE_NETLIST, and TILE_PARASITICS and
# LANE_PARASITICS once the levels are routed

# Netlists
foreach name {TILE_NETLIST LANE_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FLAT TIMING FAIL: $name is not given or missing"
    exit 1
  }
}

# Sessions
# Each mode and corner is timed in a session of its own, as sign-off does: a second SDC would add to the
# first, and with two corners loaded the parasitics reached only one of them. Setup is timed at SS and hold
# at FF. The warnings of the library reads are counted rather than shown.
if {![info exists ::env(FLAT_MODE)]} {
  set failed {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -exit -threads 4 [info script] 2>@1} output]
      set warnings 0
      foreach line [split $output "\n"] {
        if {[string match "Warning*" $line]} {
          incr warnings
        } else {
          puts $line
        }
      }
      puts "($warnings warnings in the $mode session at $corner)"
      if {$status || ![string match "*mode $mode at $corner: met*" $output]} {
        lappend failed "$mode at $corner"
      }
    }
  }
  if {[llength $failed]} {
    puts "FLAT TIMING FAIL: slack missed or not timed in [join $failed {, }]"
    exit 1
  }
  puts "FLAT TIMING PASS: setup at SS and hold at FF met in both modes"
  exit 0
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [expr {$corner eq "SS" ? "max" : "min"}]
set sdc [file normalize [file join [file dirname [info script]] .. constraints btl_tile[expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}].sdc]]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Libraries
# The first library read sets the units of the SDC (ps and fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design btl_tile

# Parasitics
# TILE_PARASITICS and LANE_PARASITICS name folders with SS.spef and FF.spef, as sign-off writes them. The
# tile's file covers only its own nets, and the lane's is read once for every copy.
set read 0
foreach {level paths} [list tile {{}} lane $lanes] {
  set variable [string toupper $level]_PARASITICS
  set spef [expr {[info exists ::env($variable)] ? "$::env($variable)/$corner.spef" : ""}]
  if {$spef eq "" || ![file exists $spef]} {
    continue
  }
  incr read
  foreach path $paths {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
set routed [expr {$read == 2}]
if {$routed} {
  puts "parasitics: extracted, both levels"
} elseif {$read} {
  puts "parasitics: one level only, so wire delay and load are left out on the other (an estimate)"
} else {
  puts "parasitics: none, so wire delay and load are left out (an estimate)"
}

# A net that the files miss would be timed without its wire, so once both levels are routed every driver
# with a load must be annotated. Unused memory outputs, unread inputs and spare tie cells drive no load and
# have no wire.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "parasitic annotation: report not understood"
  exit 1
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {[llength $line] != 1 || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    puts "parasitic annotation: driver $name not found"
    exit 1
  }
  set loads 0
  foreach net $nets {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "parasitic annotation: [llength $missing] loaded drivers without full parasitics, $unloaded without a load"
if {$routed && [llength $missing]} {
  puts "first of them: [lrange $missing 0 4]"
  puts "mode $mode at $corner: parasitics incomplete"
  exit 1
}

# Constraints
# Before the trees are built the clocks stay ideal, since one port driving every register gives nothing real.
# The port budgets count from the register whose clock arrives nearest the mean, which the SDC finds only
# once the tree is marked as built. Without the mark every port was timed against an ideal clock edge and
# missed hold by the whole insertion delay. Flat, the mean is taken over the lanes' registers as well.
set ::SIGNOFF_MODE $mode
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  puts "clocks: ideal, since the levels are not routed"
}

# Slack
set label [expr {$check eq "max" ? "setup" : "hold"}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
puts [format "%-5s %-5s %-2s WNS %9.1f ps  TNS %12.1f ps" $mode $label $corner $wns $tns]

# Worst paths
puts "\nworst $label paths at $corner ($mode)"
report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -format full_clock

# Lane to lane
# Every crossing is registered once in the top, so a path from u_lane0 to u_lane3 runs through a crossbar's
# register. Each crossbar is reported in its two halves, and a direct path between the lanes would show as the
# first line.
proc pins_under {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set lane0_clock [pins_under $clock_pins u_lane0/*]
set lane3_data [pins_under $data_pins u_lane3/*]
puts "\nu_lane0 to u_lane3 ($mode, $label at $corner)"
foreach {name from to} [list \
    "direct" $lane0_clock $lane3_data \
    "u_lane0 to u_step_xbar" $lane0_clock [pins_under $data_pins u_step_xbar*] \
    "u_step_xbar to u_lane3" [pins_under $clock_pins u_step_xbar*] $lane3_data \
    "u_lane0 to u_reply_xbar" $lane0_clock [pins_under $data_pins u_reply_xbar*] \
    "u_reply_xbar to u_lane3" [pins_under $clock_pins u_reply_xbar*] $lane3_data] {
  if {![llength $from] || ![llength $to]} {
    puts [format "%-24s no registers found" $name]
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay $check]
  if {![llength $paths]} {
    puts [format "%-24s %-2s no path" $name $corner]
    continue
  }
  set path [lindex $paths 0]
  set start [[[$path path] start_path] pin]
  puts [format "%-24s %-2s slack %8.1f ps  %s -> %s" $name $corner [sta::time_sta_ui [$path slack]] \
    [get_full_name $start] [get_full_name [$path pin]]]
}

# Clock arrival
# Spread of the clk arrival at the registers of the top and of the lanes. Registers that clk does not reach
# in this mode have no arrival and are left out.
if {$routed} {
  set clk [get_clocks clk]
  foreach group {top lanes} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -clock $clk -clock_pins] {
      set in_lane [string match u_lane* [get_full_name $pin]]
      if {$in_lane != ($group eq "lanes")} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set range($group) [list $low $high]
    puts [format "clock arrival %-2s %-5s %7.1f to %7.1f ps" $corner $group $low $high]
  }
  set spread [expr {max([lindex $range(top) 1], [lindex $range(lanes) 1]) \
    - min([lindex $range(top) 0], [lindex $range(lanes) 0])}]
  puts [format "clock arrival %-2s spread between top and lane registers %7.1f ps" $corner $spread]
} else {
  puts "clock arrival: not measured, no clock tree before routing"
}

if {$wns < 0} {
  puts "mode $mode at $corner: slack missed"
  exit 1
}
puts "mode $mode at $corner: met"
exit 0
