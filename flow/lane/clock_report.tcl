# Clock tree figures of a lane database: IN_DB and SDC in, at the corner in CORNER

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
set_thread_count 8

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Latency and slew at the register and memory clock pins
set flops {}
set memories {}
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend memories [list $arrival $name]
  } else {
    lappend flops [list $arrival $name]
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}

foreach {group pins} [list flops $flops memories $memories] {
  if {![llength $pins]} {
    error "no $group clock pin has a clock arrival"
  }
  set pins [lsort -real -index 0 $pins]
  set times [lmap pin $pins {lindex $pin 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %d clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $group [llength $pins] [lindex $times 0] [lindex $times end] $mean]
  foreach pin [concat [lrange $pins 0 2] [lrange $pins end-2 end]] {
    puts [format "  %7.1f ps  %s" {*}$pin]
  }
}
puts [format "worst clock slew: %.1f ps at %s" $worst_slew $worst_pin]
report_clock_skew -digits 1
