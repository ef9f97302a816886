# Lane timing ECO on the routed database: IN_DB (finished) and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out
#
# The routed lane misses setup and hold by a few picoseconds at SS, and the slew limit on wires that the
# detailed router led round the crowded top of the pointer column (run record "Lane timing ECO"). Cells on
# those paths and the drivers of those wires change threshold voltage only. The flavours of a cell share
# one layout apart from the implant, so no cell moves and no wire changes. Rerouting the changed nets, or
# the whole lane, did not close: the router's detours moved to other wires.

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

# Margins (ps) kept at SS in this session. Sign-off times one corner at a time and chose its own reference
# register for the port budgets; on the routed lane it read setup 0.7 ps and hold 1.3 ps worse than this
# session, so the margins keep several times that in hand. The setup margin, 8 ps at 1 ns, follows the
# period.
set setup_margin [expr {8.0 * $::env(CLK_PERIOD) / 1000}]
set hold_margin 6
# A cell changes only where the other check keeps this much at its output.
set hold_guard 25
set setup_guard 40

# Extracted wires, read once a corner. The constraints come after them, so that the port budgets count from
# the register whose clock arrives nearest the mean on these wires.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $name
  foreach corner {SS TT FF} {
    read_spef -corner $corner $name
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc report_state {title} {
  puts "== $title"
  report_corner_slacks {SS TT FF}
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_slvt_share
}

read_extracted $stem.before.spef
set_routing_layers -signal $signal_layers -clock $signal_layers
report_state "before the ECO"

# Threshold voltage steps: each returns the flavour one step faster or slower, or nothing
proc faster {master} {
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL next]} { return $next }
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L next]} { return $next }
  return ""
}
proc slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L next]} { return $next }
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R next]} { return $next }
  return ""
}

# Worst slack at the outputs of an instance, setup (max) or hold (min), over the loaded corners
proc output_slack {inst min_max} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$min_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that drive a path to its end, latest first; for setup the capturing register comes first.
proc path_cells {path_end with_end} {
  set names {}
  if {$with_end && ![get_property [$path_end pin] is_port]} {
    if {![catch {get_property [$path_end pin] instance} end_inst] && $end_inst ne ""} {
      lappend names [get_full_name $end_inst]
    }
  }
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend names [get_full_name [get_property $pin instance]]
    }
  }
  return $names
}

# One cell a path and round changes flavour: the latest one that can, and whose outputs keep the guard
# on the other check. Clock gates, macros, clock tree cells, spares and cells kept out of repairs stay.
proc mend_by_flavour {check margin step other guard} {
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
    puts "$check round $round: [llength $ends] ends under $margin ps"
    if {![llength $ends]} {
      return
    }
    set changed 0
    foreach path_end $ends {
      foreach name [path_cells $path_end [expr {$check eq "max"}]] {
        set inst [$::block findInst $name]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [$inst isDoNotTouch] || [is_spare $name] || [string match ICG* $master]
            || [string match clkbuf* $name]} {
          continue
        }
        set next [$step $master]
        if {$next eq "" || [output_slack $inst $other] < $guard} {
          continue
        }
        puts "  $name $master -> $next ([get_full_name [$path_end pin]])"
        replace_cell $name $next
        incr changed
        break
      }
    }
    if {!$changed} {
      puts "$check: no cell left to change on [llength $ends] ends"
      return
    }
  }
}

proc slew_violators {} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Flavours
# The drivers of wires over 300 ps of slew take the fastest flavour. The aim stays 20 ps under the limit,
# because sign-off reads these long wires a few picoseconds slower than this session. Setup then takes the
# repair's threshold-voltage moves, and the registers and delay cells that it leaves out, and hold takes
# cells one step slower where setup has room.
set_max_transition 300 [current_design]
set slow_pins [slew_violators]
set_max_transition 320 [current_design]
foreach pin $slow_pins {
  set load [get_pins -quiet $pin]
  if {[llength $load] && [[$block findInst [get_full_name [get_property $load instance]]] isBlock]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction == output"] {
    set name [get_full_name [get_property $driver instance]]
    set master [[[$block findInst $name] getMaster] getName]
    if {![[$block findInst $name] isDoNotTouch] && ![is_spare $name]
        && [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL fastest]} {
      puts "  slew: $name $master -> $fastest"
      replace_cell $name $fastest
    }
  }
}
# Setup repair mends the hold ends that its swaps break with new buffers, which would take the routed
# wires off the nets they cut. Buffers and delay cells are barred meanwhile, so that it only swaps, and
# the hold ends go to the flavour steps below. Where its closing hold step wants a buffer, it stops with
# RSZ-0022 after the swaps are made, and the stage goes on from there.
set cells_before [llength [$block getInsts]]
unset_dont_use $slvt_cells
set_dont_use {BUF* HB*}
if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint} message]} {
  if {![string match *RSZ-0022* $message]} {
    error $message
  }
  puts "setup repair: swaps kept, its hold step left to the flavour steps ($message)"
}
unset_dont_use {BUF* HB*}
set_dont_use $barred_cells
set_dont_use $slvt_cells
if {[llength [$block getInsts]] != $cells_before} {
  error "setup repair added [expr {[llength [$block getInsts]] - $cells_before}] cells to the routed lane"
}
mend_by_flavour max $setup_margin faster min $hold_guard
mend_by_flavour min $hold_margin slower max $setup_guard
write_results

# Timing after the ECO
read_extracted $stem.spef
report_state "after the ECO"
report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner SS -group_path_count 3 -digits 1
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1
report_design_area
