# Package constraints of one level and mode: tclsh write_sdc.tcl SDC MODE OUT CORNER=ARRIVALS...

lassign $argv sdc_name mode out_file
set arrival_args [lrange $argv 3 end]
if {$mode ni {func shift} || ![llength $arrival_args]} {
  puts stderr "usage: tclsh write_sdc.tcl SDC func|shift OUT CORNER=ARRIVALS..."
  exit 2
}
set sdc [file normalize $sdc_name]

# Clock arrivals
# Each file holds one corner: "register CLOCK PIN EARLY LATE GATED" for every register (ps) and "port DIRECTION
# NAME".
set corners {}
set ports {}
set gated {}
foreach arg $arrival_args {
  lassign [split $arg =] corner file
  lappend corners $corner
  set channel [open $file]
  set port_list {}
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      register {
        lassign $line - clock pin early late behind_gate
        dict set arrival $corner $clock $pin [list $early $late]
        if {$behind_gate} {
          dict set gated $pin 1
        }
      }
      port { lappend port_list [lindex $line 2] [lindex $line 1] }
      default { error "$file: line not understood: $line" }
    }
  }
  close $channel
  if {![dict exists $arrival $corner]} {
    error "$file: no register has a clock arrival"
  }
  if {[dict size $ports] && $port_list ne $ports} {
    error "$file: the ports differ from those of the other corners"
  }
  set ports $port_list
}

# Reference register of each clock
# The port budgets count from the mean arrival over the clock's registers. A timer takes the reference
# register's late arrival for setup and its early one for hold, so the register chosen is the one whose
# early and late arrivals lie nearest the means of all early and all late arrivals, at its farthest corner.
# One pin then serves every corner. OpenSTA keeps one reference pin for a port's -max and -min delays alike.
# In functional mode every register may serve, as at sign-off. In shift mode the pin is taken from the
# registers that no clock gate drives, since OpenSTA stops the clock at the kit's gates while scan_en holds
# them open and a gated reference would leave every port unconstrained.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set first [lindex $corners 0]
dict for {clock pins} [dict get $arrival $first] {
  foreach corner $corners {
    if {![dict exists $arrival $corner $clock]} {
      error "$clock reaches no register at $corner"
    }
    set times [dict values [dict get $arrival $corner $clock]]
    dict set means $clock $corner [list [mean [lmap time $times { lindex $time 0 }]] \
      [mean [lmap time $times { lindex $time 1 }]]]
  }
  set best {}
  foreach pin [lsort [dict keys $pins]] {
    if {$mode eq "shift" && [dict exists $gated $pin]} {
      continue
    }
    set off 0
    foreach corner $corners {
      if {![dict exists $arrival $corner $clock $pin]} {
        set off Inf
        break
      }
      foreach time [dict get $arrival $corner $clock $pin] mean [dict get $means $clock $corner] {
        set off [expr {max($off, abs($time - $mean))}]
      }
    }
    if {$best eq "" || $off < [lindex $best 1]} {
      set best [list $pin $off]
    }
  }
  if {$best eq ""} {
    error "$clock reaches no register outside a clock gate"
  }
  dict set reference $clock [lindex $best 0]
}

# Object queries
# Queries are kept as written where SDC has them. all_inputs -no_clocks and delete_from_list are written out
# as port lists, since not every timer has them. A query that matches nothing stops the generator, because
# it would read with a warning in the package.
set objects {}
set clock_ports {}

proc new_object {text {members {}}} {
  global objects
  set token "\x01[dict size $objects]"
  dict set objects $token [list $text $members]
  return $token
}

proc word {text} {
  if {[regexp {^[-+\w.]+$} $text]} {
    return $text
  }
  return [list $text]
}

proc glob_pattern {pattern} {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc ports_matching {patterns} {
  global ports
  set found {}
  foreach pattern $patterns {
    set matched 0
    dict for {name direction} $ports {
      if {[string match [glob_pattern $pattern] $name]} {
        dict set found $name 1
        set matched 1
      }
    }
    if {!$matched} {
      error "get_ports $pattern matches no port"
    }
  }
  dict keys $found
}

proc ports_of {direction} {
  global ports
  set found {}
  dict for {name port_direction} $ports {
    if {$port_direction eq $direction} {
      lappend found $name
    }
  }
  return $found
}

# A bus whose every bit is in the list is written as name[*], the bits of any other in ascending order.
proc port_list_text {names} {
  global ports
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set words {}
  set done {}
  dict for {name direction} $ports {
    if {![dict exists $wanted $name]} {
      continue
    }
    if {![regexp {^(.*)\[\d+\]$} $name -> bus]} {
      lappend words $name
      continue
    }
    if {[dict exists $done $bus]} {
      continue
    }
    set bits [lmap {other _} $ports { if {[string match [glob_pattern $bus]\\\[* $other]} { set other } else continue }]
    set kept [lmap bit $bits { if {[dict exists $wanted $bit]} { set bit } else continue }]
    if {[llength $kept] == [llength $bits]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $kept]
    }
    dict set done $bus 1
  }
  return "\[get_ports [list [join $words]]\]"
}

proc get_ports {args} {
  if {[llength $args] != 1} {
    error "get_ports $args: only a pattern list is understood"
  }
  new_object "\[get_ports [word [lindex $args 0]]\]" [ports_matching [lindex $args 0]]
}

proc get_clocks {name} {
  global clock_ports
  if {![dict exists $clock_ports $name]} {
    error "get_clocks $name: no such clock"
  }
  new_object "\[get_clocks [word $name]\]"
}

proc get_lib_cells {patterns} {
  new_object "\[get_lib_cells [word $patterns]\]"
}

proc all_inputs {args} {
  global clock_ports
  set names [ports_of input]
  if {$args eq "-no_clocks"} {
    set clocks [join [dict values $clock_ports]]
    set names [lmap name $names { if {$name in $clocks} continue { set name } }]
    return [new_object [port_list_text $names] $names]
  }
  if {[llength $args]} {
    error "all_inputs $args: option not understood"
  }
  new_object {[all_inputs]} $names
}

proc all_outputs {} {
  new_object {[all_outputs]} [ports_of output]
}

proc delete_from_list {list removed} {
  global objects
  set removed [lindex [dict get $objects $removed] 1]
  set names [lmap name [lindex [dict get $objects $list] 1] { if {$name in $removed} continue { set name } }]
  new_object [port_list_text $names] $names
}

# Registers by name, for the grade's exceptions on the scan port stages
proc all_registers {args} {
  global arrival corners
  if {$args ne "-cells"} {
    error "all_registers $args: option not understood"
  }
  set names {}
  dict for {clock pins} [dict get $arrival [lindex $corners 0]] {
    dict for {pin times} $pins {
      lappend names [string range $pin 0 [string last / $pin]-1]
    }
  }
  lmap name [lsort -unique $names] { new_object "\[get_cells [list $name]\]" [list $name] }
}

proc get_full_name {object} {
  global objects
  lindex [dict get $objects $object] 1 0
}

proc at_mean_arrival {clock} {
  global reference
  if {![dict exists $reference $clock]} {
    error "at_mean_arrival $clock: no register of that clock"
  }
  list -clock $clock -reference_pin [new_object "\[get_pins [word [dict get $reference $clock]]\]"]
}

# Recorded commands
# Each SDC command becomes one line, with the comments of its paragraph in the project SDC written once
# ahead of it. A command inside a proc brings the comments of the call and of the proc's body.
set sdc_lines [split [read [set channel [open $sdc]]] \n]
close $channel
set body {}
set written {}
set paragraph ""

# A long command breaks before its object, and a long object list between its names.
proc wrap {words} {
  set line [join $words]
  if {[string length $line] <= 110} {
    return [list $line]
  }
  set lines [list "[join [lrange $words 0 end-1]] \\"]
  set line "    [lindex $words end]"
  while {[string length $line] > 110} {
    set at [string last " " $line 108]
    lappend lines "[string range $line 0 $at-1] \\"
    set line "    [string range $line $at+1 end]"
  }
  lappend lines $line
}

proc paragraph_start {line} {
  global sdc_lines
  while {$line > 1 && [string trim [lindex $sdc_lines $line-2]] ne ""} {
    incr line -1
  }
  return $line
}

proc record {lines command args} {
  global body written paragraph objects clock_ports
  set start [paragraph_start [lindex $lines 0]]
  if {$start ne $paragraph} {
    lappend body ""
    set paragraph $start
  }
  foreach line $lines {
    for {set at [paragraph_start $line]} {$at < $line} {incr at} {
      set text [lindex $::sdc_lines $at-1]
      if {[string match #* [string trim $text]] && ![dict exists $written $at]} {
        lappend body [string trim $text]
        dict set written $at 1
      }
    }
  }
  set words [list $command]
  foreach arg $args {
    if {[llength $arg] > 1 && [lsearch -exact -not [lmap item $arg {dict exists $objects $item}] 1] < 0} {
      set names [concat {*}[lmap item $arg {lindex [dict get $objects $item] 1}]]
      lappend words "\[get_cells [list $names]\]"
      continue
    }
    lappend words [expr {[dict exists $objects $arg] ? [lindex [dict get $objects $arg] 0] : [word $arg]}]
  }
  lappend body {*}[wrap $words]
  if {$command eq "create_clock"} {
    set at [lsearch -exact $args -name]
    dict set clock_ports [lindex $args $at+1] [lindex [dict get $objects [lindex $args end]] 1]
  }
}

set reader [interp create]
foreach command {get_ports get_clocks get_lib_cells all_inputs all_outputs delete_from_list at_mean_arrival record
                 all_registers get_full_name} {
  interp alias $reader $command {} $command
}
$reader eval [list set ::sdc $sdc]
$reader eval {
  proc sdc_command {command args} {
    set lines {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc} {
        set lines [linsert $lines 0 [dict get $frame line]]
      }
    }
    record $lines $command {*}$args
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                   set_load set_input_delay set_output_delay set_max_delay set_false_path set_multicycle_path
                   set_clock_groups set_disable_timing} {
    proc $command {args} "sdc_command $command {*}\$args"
  }
  rename source tcl_source
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "source $file: the package must read no other file"
    }
  }
}
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SDC_FOR_VIEWS)
$reader eval [list set ::SIGNOFF_MODE $mode]
$reader eval [list tcl_source $sdc]

# Package SDC
if {![regexp {^# (.*?)( \(.*\))?$} [lindex $sdc_lines 0] -> title units]} {
  error "$sdc_name: no title line"
}
set text {}
lappend text "# $title, $mode mode$units"
lappend text "# Generated by flow/handoff/write_sdc.tcl in make handoff, from $sdc_name and the"
lappend text "# clock arrivals of the routed layout on this package's SPEF"
lappend text "#"
lappend text "# Port budgets count from the mean clock arrival at the registers, which is written out as -reference_pin"
if {$mode eq "shift"} {
  lappend text "# on the register nearest that mean, early and late, at every corner, among those that no clock gate"
  lappend text "# drives. The timer reads that register's arrival off the netlist and SPEF at whichever corner it times,"
  lappend text "# so this one file serves SS, TT and FF."
} else {
  lappend text "# on the register nearest that mean, early and late, at every corner. The timer reads that register's"
  lappend text "# arrival off the netlist and SPEF at whichever corner it times, so this one file serves SS, TT and FF."
}
lappend text "#"
lappend text [format "#   %-8s %-6s %-23s %-23s  %s" clock corner "mean early, late (ps)" "register early, late" \
  "reference register"]
dict for {clock pin} $reference {
  foreach corner $corners {
    lappend text [format "#   %-8s %-6s %-23s %-23s  %s" $clock $corner \
      [join [lmap time [dict get $means $clock $corner] { format %.1f $time }] ", "] \
      [join [lmap time [dict get $arrival $corner $clock $pin] { format %.1f $time }] ", "] $pin]
  }
}
lappend text {*}$body
lappend text ""
lappend text "# Clock trees"
lappend text "# The clocks are routed, so the timer propagates them."
lappend text "set_propagated_clock \[all_clocks\]"

set channel [open $out_file w]
puts $channel [join $text \n]
close $channel
puts "[file tail $out_file]: [llength $body] lines from [file tail $sdc], reference [join [dict values $reference] {, }]"
