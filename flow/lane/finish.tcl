# Lane route repair, antennas, fill and timing: IN_DB (routed) and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out

set ::env(CORNERS) {SS FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stem [file rootname $::env(OUT_DB)]

# Markers left by the router
# Each marker names its nets and box. The router's last knots sat in the crowded ends of the memories' pin
# edges, where a second call on the same wires did not open them.
proc route_markers {report_file} {
  set report [open $report_file]
  set markers {}
  set nets {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line \
                -> x_low y_low x_high y_high]} {
      lappend markers [list $nets $x_low $y_low $x_high $y_high]
    }
  }
  close $report
  return $markers
}

# Repair
# A further call of the router starts again from its wires. If markers are still left, the nets of each,
# and every net with a pin within 1 um of it, lose their wires and are routed again from fresh guides, so
# that the knot is opened with room around it. Other wires stay as they are.
proc nets_near {x_low y_low x_high y_high} {
  global block units
  set margin [expr {1.0 * $units}]
  set box_x_low [expr {round($x_low * $units - $margin)}]
  set box_y_low [expr {round($y_low * $units - $margin)}]
  set box_x_high [expr {round($x_high * $units + $margin)}]
  set box_y_high [expr {round($y_high * $units + $margin)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $box_x_high || [$box xMax] < $box_x_low || [$box yMin] > $box_y_high || [$box yMax] < $box_y_low} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] <= $box_x_high && [$pin xMax] >= $box_x_low && [$pin yMin] <= $box_y_high && [$pin yMax] >= $box_y_low} {
        lappend found [$net getName]
      }
    }
  }
  return $found
}

proc repair_markers {} {
  global block stem top_layer
  for {set round 1} {$round <= 3} {incr round} {
    set markers [route_markers $stem.drc.rpt]
    if {![llength $markers]} {
      return
    }
    if {$round == 1} {
      puts "round 1: [llength $markers] markers, routing again from the same wires"
    } else {
      set nets {}
      foreach marker $markers {
        lassign $marker marker_nets x_low y_low x_high y_high
        lappend nets {*}$marker_nets {*}[nets_near $x_low $y_low $x_high $y_high]
      }
      set nets [lsort -unique $nets]
      puts "round $round: [llength $markers] markers, routing [llength $nets] nets again"
      global_route -start_incremental
      destroy_wires $nets
      global_route -end_incremental
    }
    detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  }
}

proc destroy_wires {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

file copy -force [file rootname $::env(IN_DB)].drc.rpt $stem.drc.rpt
repair_markers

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
set left [llength [route_markers $stem.drc.rpt]]
if {$left} {
  puts "detailed route left $left violations"
  exit 1
}

# Timing on extracted wires
# The values reach the timer through the SPEF, once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stem.spef
}
report_corner_slacks {SS FF}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner SS -group_path_count 3 -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slvt_share
report_design_area
