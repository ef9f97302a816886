# Hand-off views of the routed lane at the corner in CORNER: IN_DB and SDC in, OUT_LIB, OUT_SPEF and
# OUT_INSERTION out, and with OUT_LEF also the abstract and OUT_NETLIST

# One corner a session, since with several loaded every view gets the slow clock-to-output. The SDC's
# driving cells are left out, because the view would otherwise count the clock port's driver into every arc.
set ::env(SDC_FOR_VIEWS) 1
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
set_thread_count 8

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
# Extraction alone leaves the timer without wires: the view is timed on the SPEF read back.
read_spef $::env(OUT_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Flop insertion delay
# The view's clock tree path runs to the latest clock pin, a memory's, about 100 ps after the flops' mean at
# SS. The tile balances its tree to the flops' mean, so that is written beside the view (ps, from the clock
# pin at zero slew, late derate included).
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "no flop clock pin has a clock arrival"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(OUT_INSERTION) w]
puts $file [format "flops %d mean %.1f lowest %.1f highest %.1f" [llength $arrivals] $mean \
  [lindex $arrivals 0] [lindex $arrivals end]]
close $file
puts [format "flop insertion delay: mean %.1f ps, %.1f to %.1f ps over %d flops" $mean \
  [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]

# Timing view
write_timing_model -library_name btl_lane_$corner -cell_name btl_lane $::env(OUT_LIB)

# Abstract and netlist
# The supply pins were cut back to the M5 straps in the floorplan, so the abstract has them on M5 alone.
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog $::env(OUT_NETLIST)
}
