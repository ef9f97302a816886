# Clock pins of memories and blocks around the tree builder

# Takes the named clock pins of every instance of the given masters off their nets, and returns each pin with
# its old net.
proc detach_clock_pins {masters pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $pin_names && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Buffers of a built tree that drive flop clock pins with the root's polarity, found from the root net
# through buffers and inverters
proc clock_leaves {root} {
  set leaves {}
  set seen [dict create [$root getName] 1]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
        set drives_flops 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$drives_flops && !$inverted && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Hangs each detached pin on a copy of the leaf buffer nearest to it, fed from the same net as that leaf and
# placed at the pin, so that the pin is clocked with the flops around it.
proc hang_on_leaf_copies {detached} {
  set block [ord::get_db_block]
  set copies 0
  foreach entry $detached {
    lassign $entry iterm old_net
    set leaves [clock_leaves $old_net]
    if {![llength $leaves]} {
      error "no leaf buffer of [$old_net getName] for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set copy [odb::dbInst_create $block [$best getMaster] "${name}_buffer"]
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $iterm connect $net
    $copy setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  return $copies
}

# Mean, lowest and highest arrival (ps, latest rising edge at the current corner) over the given pins
proc arrival_summary {pins} {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return {}
  }
  set times [lsort -real $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
    [llength $times]]
}

# Text of the clock pin's section in a Liberty view, and the whole file
proc view_clock_section {lib_file clock_pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $clock_pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  return [list $text $start $end]
}

# Latest clock tree path (ps) of a block's view at the given slew on its clock pin, interpolated in the
# rising table of max_clock_tree_path
proc view_tree_path {lib_file clock_pin slew} {
  lassign [view_clock_section $lib_file $clock_pin] text start end
  set section [string range $text $start $end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $section -> template values]} {
    error "$lib_file: no max_clock_tree_path table on $clock_pin"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "$lib_file: template $template has no index"
  }
  set index [split [string map {" " ""} $index] ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set low_value [lindex $values [expr {$i - 1}]]
      set high_value [lindex $values $i]
      return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
    }
  }
}

# Copy of a block's view with its clock tree paths moved so that the latest one, at zero slew, is the
# given insertion delay. Nothing else in the copy changes.
proc write_tree_view {in_lib out_lib clock_pin insertion} {
  lassign [view_clock_section $in_lib $clock_pin] text start end
  set offset [expr {$insertion - [view_tree_path $in_lib $clock_pin 0]}]
  set position $start
  set edited 0
  while {[regexp -indices -start $position {(min|max)_clock_tree_path;} $text match] && [lindex $match 0] < $end} {
    set position [lindex $match 1]
    foreach table {rise fall} {
      if {![regexp -indices -start $position {values\("([^"]*)"\)} $text -> numbers]} {
        error "$in_lib: clock tree path without values"
      }
      lassign $numbers first last
      set shifted [lmap value [split [string range $text $first $last] ,] {
        format %.2f [expr {[string trim $value] + $offset}]
      }]
      set text [string replace $text $first $last [join $shifted ,]]
      set position [expr {$first + [string length [join $shifted ,]]}]
      set end [expr {$end + [string length [join $shifted ,]] - ($last - $first + 1)}]
    }
    incr edited
  }
  if {$edited != 2} {
    error "$in_lib: expected a min and a max clock tree path on $clock_pin, found $edited"
  }
  set file [open $out_lib w]
  puts -nonewline $file $text
  close $file
  return $offset
}

# Mean insertion delay (ps) of a block's flops, from the file that its views stage writes beside each view
proc read_insertion {file_name} {
  set file [open $file_name]
  set line [gets $file]
  close $file
  if {![regexp {mean ([0-9.]+)} $line -> mean]} {
    error "$file_name: no mean insertion delay"
  }
  return $mean
}

# Buffer of the given name placed at (x, y) in um, driven from input_net, and driving a new clock net named
# after it. The net gets a suffix, since a netlist cannot hold a wire and a cell of one name.
proc place_clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Removes the buffers that drive a net without loads, and so on up the tree until a net still has one
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" \
        || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Output terminal that drives a net, or "" if none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Names of the scan port stages, one input and one output stage a chain on clk
set scan_stage_pattern {^scan_(in|out)_q\\?\[[0-9]+\\?\]}

# Clock pins of the flops on the given clock that a port with a budget starts or ends at, the scan port
# stages left out. Their mean arrival is the reference of the port budgets and of the port skew limit.
# scan_en reaches every scan flop and the resets have no budget, so those inputs are left out too.
proc port_register_pins {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *_ASAP7_* [get_property $cell ref_name]]} {
      dict set registers [string map {\\ {}} [get_full_name $cell]] $pin
    }
  }
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match *rst_n [get_full_name $port]] && [get_full_name $port] ne "scan_en"} {
      lappend data_inputs $port
    }
  }
  set ends {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [$path pin]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [[[$path path] start_path] pin]
  }
  set found [dict create]
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $registers $name] && ![regexp $::scan_stage_pattern $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  if {![dict size $found]} {
    error "no port register found on $clock"
  }
  return [dict values $found]
}

# Clock pins of the scan port stages on clk
proc scan_stage_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[regexp $::scan_stage_pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}
