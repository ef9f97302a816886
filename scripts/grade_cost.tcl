# Setup per path class of the routed lane and of the tile flat with its lanes, at the speed grade GRADE (1.1 or 1.0)

set root [file normalize [file join [file dirname [info script]] ..]]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1.1"}]
if {$grade ni {1.1 1.0}} {
  puts "GRADE COST FAIL: GRADE is $grade, not 1.1 or 1.0"
  exit 1
}

# Inputs
foreach level {lane tile} {
  set name [string toupper $level]_NETLIST
  if {![info exists ::env($name)]} {
    set ::env($name) $root/build/signoff/btl_$level/layout/final.v
  }
  set name [string toupper $level]_PARASITICS
  if {![info exists ::env($name)]} {
    set ::env($name) $root/build/signoff/btl_$level/parasitics
  }
  set suffix [expr {$grade eq "1.1" ? "_g11" : ""}]
  set sdc($level) $root/constraints/btl_$level$suffix.sdc
}
set inputs [list $::env(LANE_NETLIST) $::env(TILE_NETLIST) $sdc(lane) $sdc(tile)]
foreach corner {SS FF} {
  lappend inputs $::env(LANE_PARASITICS)/$corner.spef $::env(TILE_PARASITICS)/$corner.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "GRADE COST FAIL: $file is missing"
    exit 1
  }
}

# Sessions
# One session per level, mode and corner, as in flat_timing.tcl. Setup is timed at SS and hold at FF.
if {![info exists ::env(GRADE_LEVEL)]} {
  set failed {}
  foreach level {lane tile} {
    foreach mode {func shift} {
      foreach corner {SS FF} {
        set ::env(GRADE_LEVEL) $level
        set ::env(GRADE_MODE) $mode
        set ::env(GRADE_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -exit -threads 4 [info script] 2>@1} output]
        set warnings 0
        foreach line [split $output "\n"] {
          if {[string match "Warning*" $line]} {
            incr warnings
          } else {
            puts $line
          }
        }
        puts "($warnings warnings in the $level $mode session at $corner)"
        if {$status || ![string match "*$level $mode at $corner: timed*" $output]} {
          lappend failed "$level $mode at $corner"
        }
      }
    }
  }
  if {[llength $failed]} {
    puts "GRADE COST FAIL: not timed in [join $failed {, }]"
    exit 1
  }
  puts "GRADE COST DONE: grade $grade, both levels, both modes, setup at SS and hold at FF"
  exit 0
}
set level $::env(GRADE_LEVEL)
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set check [expr {$corner eq "SS" ? "max" : "min"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Libraries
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
if {$level eq "tile"} {
  read_verilog $::env(TILE_NETLIST)
}
link_design btl_$level

# Parasitics
if {$level eq "tile"} {
  read_spef $::env(TILE_PARASITICS)/$corner.spef
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_PARASITICS)/$corner.spef
  }
} else {
  read_spef $::env(LANE_PARASITICS)/$corner.spef
}

# Annotation
# Every driver with a load must have its wire. Unused memory outputs, unread inputs and spare tie cells
# drive no load and have no wire.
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
puts "$level $mode $corner parasitic annotation: [llength $missing] loaded drivers without full parasitics,\
  $unloaded without a load"
if {[llength $missing]} {
  puts "first of them: [lrange $missing 0 4]"
  puts "$level $mode at $corner: parasitics incomplete"
  exit 1
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc($level)
set_propagated_clock [all_clocks]
puts "$level $mode $corner constraints: [file tail $sdc($level)]"

# Slack
set label [expr {$check eq "max" ? "setup" : "hold"}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
puts [format "%-4s %-5s %-5s %-2s WNS %9.1f ps  TNS %12.1f ps" $level $mode $label $corner $wns $tns]

puts "\nworst $label endpoints of the $level at $corner ($mode)"
report_checks -path_delay $check -group_path_count 10 -format end -digits 1

# Tile input ports
# Setup at SS and hold at FF of each group, since the hold buffers on these paths cost their setup.
if {$level eq "tile" && $mode eq "func"} {
  puts ""
  foreach group {query_valid query_data* result_ready axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* \
      axi_rlast scan_in*} {
    set paths [find_timing_paths -from [get_ports $group] -path_delay $check -sort_by_slack]
    if {![llength $paths]} {
      puts [format "input %-14s no path" $group]
      continue
    }
    set end [lindex $paths 0]
    puts [format "input %-14s %-5s %-2s slack %8.1f ps  %s -> %s" $group $label $corner \
      [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}

if {$check eq "min"} {
  report_checks -path_delay min -format full_clock -digits 1
  puts "$level $mode at $corner: timed"
  exit 0
}

# Path classes
# Each endpoint counts once, in the class of its worst path. A class is taken by the first rule whose start
# pattern matches the start point or whose end pattern matches the end point, so a path from the tracker into
# a crossbar is a crossbar path. Every pattern also matches inside the lanes (u_laneN/ in front), and
# <port> is a port of the level timed. The tile's set_max_delay paths (clock crossings and reset ports) come
# first, and in shift mode every other path is a scan shift path.
set rules {
  crossings   {func shift} {tile lane} {}
    {}
  tile_inputs {func} {tile} {query_* result_ready axi_*}
    {}
  fill        {func} {tile lane} {fill_in_* fill_*_q* u_tracker.fill_*}
    {u_tracker.fill_free_q*}
  lane_ports  {func} {lane} {<port>}
    {<port>}
  crossbars   {func} {tile} {u_step_xbar.* u_reply_xbar.*}
    {u_step_xbar.* u_reply_xbar.*}
  tracker     {func} {tile} {u_tracker.*}
    {u_tracker.*}
  bank        {func} {tile lane} {u_bank.*}
    {u_bank.*}
  picker      {func} {tile lane} {u_picker.* u_context_store.context_state*}
    {u_picker.*}
  scan_shift  {shift} {tile lane} {*}
    {}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$pattern eq "<port>"} {
      if {[string first / $name] < 0} {
        return 1
      }
    } elseif {[string match $pattern $name] || [string match u_lane?/$pattern $name]} {
      return 1
    }
  }
  return 0
}

set names {}
foreach {name modes levels starts ends} $rules {
  if {$mode in $modes && $level in $levels} {
    lappend names $name
  }
}
lappend names other

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
foreach name $names {
  set members($name) {}
}
foreach end $ends {
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  set found other
  foreach {name modes levels starts finishes} $rules {
    if {$name ni $names} {
      continue
    }
    if {$name eq "crossings"} {
      if {[$end is_path_delay]} {
        set found $name
        break
      }
      continue
    }
    if {[matches $start $starts] || [matches $finish $finishes]} {
      set found $name
      break
    }
  }
  lappend members($found) [list [sta::time_sta_ui [$end slack]] $start $finish $end]
}
puts "\n$level $mode $corner endpoints timed: [llength $ends]"

# Report per class
# The list is sorted by slack already. Vt shares count each cell once over the paths of the 20 worst
# endpoints, and macros are left out.
puts [format "\n%-12s %9s %7s %6s %9s %5s %5s %5s  %s" class worst within endpts cells RVT LVT SLVT "start -> end"]
set worst_paths {}
foreach name $names {
  set list $members($name)
  if {![llength $list]} {
    puts [format "%-12s %9s" $name "no path"]
    continue
  }
  set worst [lindex $list 0 0]
  set near 0
  foreach member $list {
    if {[lindex $member 0] <= $worst + 91.0} {
      incr near
    }
  }
  array unset seen
  set count(R) 0
  set count(L) 0
  set count(SL) 0
  foreach member [lrange $list 0 19] {
    foreach pin [[[lindex $member 3] path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL" || $instance eq ""} {
        continue
      }
      set instance_name [get_full_name $instance]
      if {![info exists seen($instance_name)]} {
        set seen($instance_name) 1
        if {[regexp {_(R|L|SL)$} [get_name [$instance cell]] -> vt]} {
          incr count($vt)
        }
      }
    }
  }
  set cells [expr {$count(R) + $count(L) + $count(SL)}]
  set share {}
  foreach vt {R L SL} {
    lappend share [expr {$cells ? round(100.0 * $count($vt) / $cells) : 0}]
  }
  puts [format "%-12s %9.1f %7d %6d %9d %4d%% %4d%% %4d%%  %s -> %s" $name $worst $near [llength $list] $cells \
    {*}$share [lindex $list 0 1] [lindex $list 0 2]]
  set end [lindex $list 0 3]
  lappend worst_paths $name [[[$end path] start_path] pin] [$end pin]
}

# Worst path of each class
# A report searches again and frees the path ends found above, so only their pins are kept.
foreach {name start finish} $worst_paths {
  puts "\nworst $name path of the $level at $corner ($mode)"
  report_checks -path_delay max -from $start -to $finish -fields {input_pins fanout cap} -digits 1
}

puts "$level $mode at $corner: timed"
exit 0
