# Lower-bound ECO in metal and vias on the routed base lane's spare cells: IN_DB (final) and SDC in, OUT_DB,
# OUT_DEF and OUT_NETLIST out
#
# Wafers of the base revision are held before M1, so no instance may be added, removed, moved, resized or
# changed in flavour, fill included. The patch is made from spare cells and new wires alone.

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
# Patched wires stay 20 ps under the 320 ps slew limit, because sign-off reads long wires a few picoseconds
# slower than this session.
set slew_aim 300
# One spare drives at most this much wire (um, Manhattan) on the lower-bound path. An INVx8 beside the
# register left 390 ps of slew over 235 um, and the halves of that wire behind a BUFx4 were well inside
# the limit.
set segment_length 130

read_extracted $stem.before.spef
set_routing_layers -signal $signal_layers -clock $signal_layers
report_state "before the ECO"

# Start state, fill included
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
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
  set gate_kind and2
  set driver_kind buf
  puts "patch: AND of the inverted flag on [$chain_net getName] and QN, ahead of [$last getName]"
} else {
  set gate_kind or2
  set driver_kind inv
  puts "patch: OR of the flag on [$chain_net getName] and the inverted QN, ahead of [$last getName]"
}

# Carry-in paths before the patch
proc patch_slack {pin min_max corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -through [get_pins $pin] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
foreach corner {SS TT FF} {
  puts [format "carry-in paths at %s before the patch: setup %.1f ps, hold %.1f ps" $corner \
    [patch_slack [$last getName]/A max $corner] [patch_slack [$last getName]/A min $corner]]
}

# Spare cells
# Islands of spare_<island>_<kind> cells, every input tied to the island's TIELO. A spare is free while
# all its inputs hang on a tie and its outputs drive nothing.
proc spare_kind {inst} {
  if {[regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> island kind]} {
    return $kind
  }
  return ""
}

proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [catch {driver_of $net} tie] || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance_um {first second} {
  expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) \
    / double($::units)}
}

# Free spare of a kind with the least cost, a command that takes the spare's centre and gives um
proc pick_spare {kind cost} {
  global taken_spares
  set best ""
  set best_cost 0
  foreach inst [$::block getInsts] {
    if {[spare_kind $inst] ne $kind || [$inst getName] in $taken_spares || ![is_free_spare $inst]} {
      continue
    }
    set value [{*}$cost [centre_of $inst]]
    if {$best eq "" || $value < $best_cost} {
      set best $inst
      set best_cost $value
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left"
  }
  lappend taken_spares [$best getName]
  return $best
}

proc distance_to {point centre} {
  return [distance_um $point $centre]
}

# A repeater's cost is the longer of its input wire and the share of the rest of the way that each later
# stage will drive, so that the stages share the span about evenly.
proc stage_length {from to stages centre} {
  return [expr {max([distance_um $from $centre], [distance_um $centre $to] / double($stages))}]
}

proc report_spare {inst role detail} {
  puts [format "spare %s (%s) for %s, %s" [$inst getName] [[$inst getMaster] getName] $role $detail]
}

set taken_spares {}
set gate [pick_spare $gate_kind [list distance_to [centre_of $last]]]
report_spare $gate "the patch gate beside [$last getName]" \
  [format "%.1f um away" [distance_um [centre_of $gate] [centre_of $last]]]
set driver [pick_spare $driver_kind [list distance_to [centre_of $bound_register]]]
report_spare $driver "the driver beside [$bound_register getName]" \
  [format "%.1f um away" [distance_um [centre_of $driver] [centre_of $bound_register]]]

# Repeaters
set span [distance_um [centre_of $driver] [centre_of $gate]]
set repeater_count [expr {max(0, int(ceil($span / $segment_length)) - 1)}]
puts [format "lower-bound wire: %.1f um from driver to gate, %d repeaters" $span $repeater_count]
set repeaters {}
set previous $driver
for {set index 1} {$index <= $repeater_count} {incr index} {
  set stages [expr {$repeater_count - $index + 1}]
  set repeater [pick_spare buf [list stage_length [centre_of $previous] [centre_of $gate] $stages]]
  report_spare $repeater "repeater $index" [format "%.1f um from the stage before, %.1f um to the gate" \
    [distance_um [centre_of $previous] [centre_of $repeater]] [distance_um [centre_of $repeater] [centre_of $gate]]]
  lappend repeaters $repeater
  set previous $repeater
}

# Incremental routing from here, so that the edits below are seen at its end
global_route -start_incremental

# Spares off their ties
set touched {}
set used [concat [list $gate $driver] $repeaters]
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      lappend touched [$tie getName]
    }
  }
}

# Patch
proc new_net {name} {
  lappend ::touched $name
  return [odb::dbNet_create $::block $name]
}
set last_input [$last findITerm A]
$last_input disconnect
[$gate findITerm A] connect $chain_net
set patched [new_net eco_carry_n]
[$gate findITerm Y] connect $patched
$last_input connect $patched

[$driver findITerm A] connect $bound_net
set stage_net [new_net eco_lower_bound_n]
[$driver findITerm Y] connect $stage_net
set index 0
foreach repeater $repeaters {
  [$repeater findITerm A] connect $stage_net
  set stage_net [new_net eco_lower_bound_[incr index]]
  [$repeater findITerm Y] connect $stage_net
}
[$gate findITerm B] connect $stage_net
foreach inst $used {
  $inst setDoNotTouch 1
}
lappend touched [$chain_net getName] [$bound_net getName]
set touched [lsort -unique $touched]

# Routing
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
repair_markers
check_antennas -report_file $stem.antenna.rpt
check_placement -verbose

# Changed cells
# Every instance, fill included, must keep its master, place and orientation.
set changed {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_place $name]} {
    lappend changed "$name added"
  } elseif {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
    lappend changed "$name moved"
  } elseif {[[$inst getMaster] getName] ne [dict get $start_master $name]} {
    lappend changed "$name changed master"
  }
}
dict for {name place} $start_place {
  if {![dict exists $present $name]} {
    lappend changed "$name removed"
  }
}
puts "spares used: [llength $used], [join [lmap inst $used {$inst getName}] { }]"
set listing [open [file dirname $::env(OUT_DB)]/spares_used.txt w]
puts $listing [join [lmap inst $used {$inst getName}] "\n"]
close $listing
puts "nets touched: [llength $touched], [join $touched { }]"
puts "cells added, removed, moved or changed: [llength $changed]"
if {[llength $changed]} {
  error "the ECO changed cells: [join [lrange $changed 0 9] {, }]"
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
set gate_name [$gate getName]
report_checks -path_delay max -corner SS -through [get_pins $gate_name/A] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner SS -through [get_pins $gate_name/B] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -through [get_pins $gate_name/Y] -digits 1

# Patch paths
# A miss here is mended in metal only, by another repeater or another island, since a flavour swap would
# change the threshold-voltage implants.
set misses 0
foreach corner {SS TT FF} {
  set line "patch paths at $corner:"
  foreach {pin label} [list $gate_name/A "carry-in" $gate_name/B "lower bound"] {
    set setup [patch_slack $pin max $corner]
    set hold [patch_slack $pin min $corner]
    append line [format " %s setup %.1f ps, hold %.1f ps;" $label $setup $hold]
    if {$setup < $setup_margin || $hold < $hold_margin} {
      incr misses
    }
  }
  puts [string trimright $line ";"]
}
foreach name $touched {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "patched net %s: worst slew %.1f ps" $name $worst]
  if {$worst > $slew_aim} {
    incr misses
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_design_area
if {$misses} {
  puts "the patch misses its margins ($setup_margin ps setup, $hold_margin ps hold, $slew_aim ps slew) $misses times"
  exit 1
}
