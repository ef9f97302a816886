# Router markers and their repair, shared by the finishing and ECO stages: they use the globals block,
# units, stem and top_layer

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
