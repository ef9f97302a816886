# Lower-bound ECO on the routed base lane: IN_DB (final) and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out

set ::env(CORNERS) {SS TT FF}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stem [file rootname $::env(OUT_DB)]
source $flow_dir/lane/markers.tcl

# Base timing ECO procs
# Only the proc definitions of the base lane's timing ECO are taken, so that none of its steps run here and
# the base stage stays as it is.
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

set setup_margin 8
set hold_margin 6
set hold_guard 25
set setup_guard 40

read_extracted $stem.before.spef
set_routing_layers -signal $signal_layers -clock $signal_layers
report_state "before the ECO"

# Start state
set start_place [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc signal_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getInst] getName] ne $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Carry-in chain
# The leaf flag leaves node memory 5 for the leaf register and, through a chain of single inverters and
# buffers, for the carry-in of the 15 comparators. The flag's source net is found back from the leaf
# register's D pin through buffers and inverters, and the chain is followed forward from it, past the leaf
# register's own branch, to its last single cell before the fan-out. The patch goes in ahead of that cell,
# which then keeps driving the whole fan-out with one gate more on the late path: an AND with the register's
# QN where the chain carries the inverted flag there, else an OR with its true output. Any other structure
# stops the stage.
set leaf_register [find_register {u_bank.u_compare_array.leaf_q$*}]
set bound_register [find_register {u_bank.u_compare_array.lower_bound_q$*}]
set bound_net [[$bound_register findITerm QN] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set leaf_net [[$leaf_register findITerm D] getNet]
set register_branch [$leaf_register getName]
while {[regexp {^(INV|BUF)} [[[[driver_of $leaf_net] getInst] getMaster] getName]]} {
  set register_branch [[[driver_of $leaf_net] getInst] getName]
  set leaf_net [[[[driver_of $leaf_net] getInst] findITerm A] getNet]
}
puts "leaf flag: [$leaf_net getName] from [[[driver_of $leaf_net] getInst] getName], register branch at $register_branch"

set net $leaf_net
set skip $register_branch
set chain {}
set inverted 0
set last_inverted 0
while {1} {
  set loads [signal_loads $net $skip]
  set skip ""
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)} $master -> kind]} {
    break
  }
  lappend chain $inst
  set last_inverted $inverted
  if {$kind eq "INV"} {
    set inverted [expr {!$inverted}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {![llength $chain]} {
  error "node_leaf ([$leaf_net getName]) reaches the comparators through no single cell"
}
set last [lindex $chain end]
set carry_net [[$last findITerm Y] getNet]
set chain_net [[$last findITerm A] getNet]
puts "carry-in: [$leaf_net getName] through [join [lmap inst $chain {$inst getName}] {, }] to [$carry_net getName], [llength [signal_loads $carry_net {}]] loads"
puts "lower bound: [$bound_net getName] from [$bound_register getName]"
if {$last_inverted} {
  set gate AND2x2_ASAP7_75t_L
  set bound_driver BUFx4_ASAP7_75t_L
  puts "patch: AND of the inverted flag on [$chain_net getName] and QN, ahead of [$last getName]"
} else {
  set gate OR2x2_ASAP7_75t_L
  set bound_driver INVx8_ASAP7_75t_L
  puts "patch: OR of the flag on [$chain_net getName] and the inverted QN, ahead of [$last getName]"
}

# Incremental routing from here, so that the edits below are seen at its end
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Patch
# The register lies 150 to 200 um from the new gate, and one driver beside it left 390 ps of slew at the
# gate, so a repeater halfway drives the second half of the wire.
set last_name [$last getName]
disconnect_pin [$chain_net getName] $last_name/A
make_net eco_carry_n
make_instance eco_lower_bound_carry $gate
connect_pin [$chain_net getName] eco_lower_bound_carry/A
connect_pin eco_carry_n eco_lower_bound_carry/Y
connect_pin eco_carry_n $last_name/A
make_net eco_lower_bound_n
make_instance eco_lower_bound_buffer $bound_driver
connect_pin [$bound_net getName] eco_lower_bound_buffer/A
connect_pin eco_lower_bound_n eco_lower_bound_buffer/Y
make_net eco_lower_bound_far
make_instance eco_lower_bound_repeater BUFx4_ASAP7_75t_L
connect_pin eco_lower_bound_n eco_lower_bound_repeater/A
connect_pin eco_lower_bound_far eco_lower_bound_repeater/Y
connect_pin eco_lower_bound_far eco_lower_bound_carry/B

set new_cells {eco_lower_bound_carry eco_lower_bound_buffer eco_lower_bound_repeater}
lassign [$last getLocation] carry_x carry_y
lassign [$bound_register getLocation] bound_x bound_y
set middle_x [expr {($carry_x + $bound_x) / 2}]
set middle_y [expr {($carry_y + $bound_y) / 2}]
foreach {name x y} [list eco_lower_bound_carry $carry_x $carry_y eco_lower_bound_buffer $bound_x $bound_y \
    eco_lower_bound_repeater $middle_x $middle_y] {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# Placement
# Every start cell is locked while the new cells are legalized into free sites, and gets its status back after.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "placed %s at (%.3f, %.3f) %s" $name [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
}

# Routing
set touched [list [$chain_net getName] eco_carry_n [$bound_net getName] eco_lower_bound_n eco_lower_bound_far]
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
repair_markers
check_antennas -report_file $stem.antenna.rpt

# Fill
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Changed cells
# Fill is left out of the counts, since it only follows the gaps.
proc changed_cells {} {
  global block start_place start_master
  set added {}
  set moved {}
  set resized {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[string match FILLER_* $name]} {
      continue
    }
    if {![dict exists $start_place $name]} {
      lappend added $name
    } elseif {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
      lappend moved $name
    } elseif {[[$inst getMaster] getName] ne [dict get $start_master $name]} {
      lappend resized $name
    }
  }
  set removed {}
  dict for {name place} $start_place {
    if {![dict exists $present $name] && ![string match FILLER_* $name]} {
      lappend removed $name
    }
  }
  foreach kind {added removed moved resized} {
    puts "cells $kind: [llength [set $kind]] [join [set $kind] { }]"
  }
  return [llength $moved]
}
if {[changed_cells]} {
  error "start cells moved"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_results
set left [llength [route_markers $stem.drc.rpt]]
if {$left} {
  puts "detailed route left $left violations"
  exit 1
}

# Timing on extracted wires
read_extracted $stem.spef
report_state "after the patch"
report_checks -path_delay max -corner SS -through [get_pins eco_lower_bound_carry/A] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner SS -through [get_pins eco_lower_bound_carry/B] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -through [get_pins eco_lower_bound_carry/Y] -digits 1

# Timing ECO
# It runs only if the patch needs it: a path through the new gate under the margins, or a patched net over the
# slew limit. It then changes threshold voltages as the base lane's timing ECO does. The slew misses that
# the base lane carries are left to it.
proc patch_slack {min_max} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -through [get_pins eco_lower_bound_carry/Y] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set slew_drivers {}
foreach pin [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [get_full_name $net] in $touched} {
    lappend slew_drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
}
set setup_slack [patch_slack max]
set hold_slack [patch_slack min]
puts [format "patch: worst setup slack %.1f ps, worst hold slack %.1f ps, %d patched nets over the slew limit" \
  $setup_slack $hold_slack [llength $slew_drivers]]

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $slew_drivers]} {
  foreach driver $slew_drivers {
    set name [get_full_name [get_property $driver instance]]
    set master [[[$block findInst $name] getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL fastest]} {
      puts "  slew: $name $master -> $fastest"
      replace_cell $name $fastest
    }
  }
  mend_by_flavour max $setup_margin faster min $hold_guard
  mend_by_flavour min $hold_margin slower max $setup_guard
  write_results
  read_extracted $stem.spef
  report_state "after the timing ECO"
  changed_cells
} else {
  puts "timing ECO not needed"
}

report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_design_area
