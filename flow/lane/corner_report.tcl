# Wires through the top of the pointer column: IN_DB in, a line a net in REPORT, ROUTE=global for a placed lane

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Corner of the pointer column
# The upper pointer memory faces the strip, so its east and top edges give the corner.
set pointer ""
foreach inst [$block getInsts] {
  if {[string match *u_node_ram_5.u_macro [$inst getName]]} {
    set pointer $inst
  }
}
if {$pointer eq ""} {
  error "no u_node_ram_5 in the database"
}
set column_box [$pointer getBBox]
set corner_x [expr {[$column_box xMax] / $units}]
set corner_y [expr {[$column_box yMax] / $units}]
set column_x [expr {[$column_box xMin] / $units}]
puts [format "corner at %.3f %.3f um, column from x %.3f um" $corner_x $corner_y $column_x]

# Sides of the corner
# A net passes the corner when it has a pin in the east strip below the top of the column and a pin in the
# band west of the strip. Pins on the memories' own edge count to the strip, since their wires leave
# eastward.
proc pin_side {x y} {
  global corner_x corner_y column_x
  if {$y < $corner_y && $x >= $column_x} {
    return strip
  }
  if {$y >= $corner_y && $x < $corner_x} {
    return band
  }
  return other
}

proc box_centre {box} {
  global units
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Clock nets are left out, since the tree builder replaces them.
set clock_nets {}
set is_clock {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk} && ![$net isSpecial]} {
      lappend clock_nets $net
      dict set is_clock [$net getName] 1
      break
    }
  }
}

set corner_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $is_clock [$net getName]]} {
    continue
  }
  set sides {}
  set xs {}
  set ys {}
  set pointer_pins 0
  foreach iterm [$net getITerms] {
    lassign [box_centre [$iterm getBBox]] x y
    dict set sides [pin_side $x $y] 1
    lappend xs $x
    lappend ys $y
    if {[regexp {u_node_ram_[45]\.u_macro$} [[$iterm getInst] getName]]} {
      incr pointer_pins
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [box_centre [$bterm getBBox]] x y
    dict set sides [pin_side $x $y] 1
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $sides strip] && [dict exists $sides band]} {
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend corner_nets [list $net $half_perimeter $pointer_pins [llength $xs]]
  }
}
puts "nets through the corner: [llength $corner_nets]"

# Routed lengths
# A placed lane is routed again here as the global route stage does it, with the clock nets left out.
set route_kind -detailed_route
if {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "global"} {
  foreach net $clock_nets {
    $net setSpecial
  }
  global_route -allow_congestion
  foreach net $clock_nets {
    $net clearSpecial
  }
  set route_kind -global_route
}
set names {}
foreach entry $corner_nets {
  lappend names [[lindex $entry 0] getName]
}
set length_file [file rootname $::env(REPORT)].lengths
report_wire_length -net $names $route_kind -file $length_file
set routed {}
set lengths [open $length_file]
while {[gets $lengths line] >= 0} {
  if {[regexp {^(grt|drt): (\S+) ([0-9.]+) [0-9]+$} $line -> kind name length]} {
    dict set routed $name $length
  }
}
close $lengths

# Nets routed over twice their half-perimeter, and 10 um more, count as detours.
set out [open $::env(REPORT) w]
puts $out "net,pins,pointer_pins,half_perimeter_um,routed_um"
set total_half 0.0
set total_routed 0.0
set detours 0
foreach entry $corner_nets {
  lassign $entry net half_perimeter pointer_pins pins
  set name [$net getName]
  if {![dict exists $routed $name]} {
    error "no routed length for $name in $length_file"
  }
  set length [dict get $routed $name]
  set total_half [expr {$total_half + $half_perimeter}]
  set total_routed [expr {$total_routed + $length}]
  if {$length > 2 * $half_perimeter + 10} {
    incr detours
  }
  puts $out [format "%s,%d,%d,%.1f,%.1f" $name $pins $pointer_pins $half_perimeter $length]
}
close $out
puts [format "half-perimeter %.0f um, routed %.0f um (%.2f), %d nets over twice their half-perimeter" \
  $total_half $total_routed [expr {$total_routed / $total_half}] $detours]

# Use of the routing layers round the corner, 6 um to its west and south, 5 um east and 12 um north
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set line "layer use round the corner:"
foreach layer_name {M2 M3 M4 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set use 0.0
  set capacity 0.0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set x [expr {[lindex $columns $i] / $units}]
    if {$x < $corner_x - 6 || $x >= $corner_x + 5} {
      continue
    }
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set y [expr {[lindex $rows $j] / $units}]
      if {$y < $corner_y - 6 || $y >= $corner_y + 12} {
        continue
      }
      set use [expr {$use + [$grid getUsage $layer $i $j]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
    }
  }
  if {$capacity <= 0} {
    error "no routing capacity on $layer_name round the corner"
  }
  append line [format " %s %.0f%%" $layer_name [expr {100.0 * $use / $capacity}]]
}
puts $line

