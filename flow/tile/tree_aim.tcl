# Clock arrivals at the lane pins and the scan port stages against their targets, at SS and FF

# The tree stage writes these figures on its placement estimate, and the route stage on sign-off's
# extraction, so that the tree loop can compare the two. Arrivals are the latest rising edge at the pin,
# at one corner of a session that holds several.
set tree_places {u_lane0 u_lane1 u_lane2 u_lane3 scan_stages}
set tree_corners {SS FF}

proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r [-0-9.]+:([-0-9.]+) f } $line -> late]} {
      return $late
    }
  }
  error "no rising clk arrival at [get_full_name $pin] at $corner: $text"
}

proc corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes [list $corner] -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v } $text -> slew]} {
    error "no rising slew at [get_full_name $pin] at $corner: $text"
  }
  return $slew
}

proc corner_mean_arrival {pins corner} {
  if {![llength $pins]} {
    error "no clock pins to average at $corner"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [corner_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Offsets (ps) by place, from the file of the previous pass, or zero
proc read_tree_offsets {file_name} {
  set offsets [dict create]
  foreach place $::tree_places {
    dict set offsets $place 0.0
  }
  if {$file_name eq ""} {
    return $offsets
  }
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set found 0
  foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> place offset] || $place ni $::tree_places} {
      error "$file_name: line not read: $line"
    }
    dict set offsets $place $offset
    incr found
  }
  if {$found != [llength $::tree_places]} {
    error "$file_name: expected [llength $::tree_places] offsets, found $found"
  }
  return $offsets
}

# Insertion delay (ps) of a lane's flops behind its clock pin, at the pin's slew
proc lane_insertion {lib mean slew} {
  return [expr {$mean + [view_tree_path $lib clk $slew] - [view_tree_path $lib clk 0]}]
}

# Top flops on clk, regfiles left out
proc top_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Rows {place corner arrival target}. A lane pin's target is the top flops' mean less the lane's insertion
# at the pin's slew. The scan port stages' arrival is their mean and their target the port registers' mean.
# lane_views holds the view and the mean insertion of each corner.
proc tree_figures {lane_views} {
  set flop_pins [top_flop_pins]
  set port_pins [port_register_pins clk]
  set stage_pins [scan_stage_pins]
  set rows {}
  foreach corner $::tree_corners {
    lassign [dict get $lane_views $corner] lib mean
    set flop_mean [corner_mean_arrival $flop_pins $corner]
    foreach index {0 1 2 3} {
      set pin [get_pins u_lane$index/clk]
      set insertion [lane_insertion $lib $mean [corner_slew $pin $corner]]
      lappend rows [list u_lane$index $corner [corner_arrival $pin $corner] [expr {$flop_mean - $insertion}]]
    }
    lappend rows [list scan_stages $corner [corner_mean_arrival $stage_pins $corner] \
      [corner_mean_arrival $port_pins $corner]]
  }
  return $rows
}

proc write_tree_figures {file_name rows source} {
  set file [open $file_name w]
  puts $file "# clk arrival and target (ps, latest rising edge) on $source"
  puts $file "# place corner arrival target"
  foreach row $rows {
    lassign $row place corner arrival target
    puts $file [format "%s %s %.1f %.1f" $place $corner $arrival $target]
    puts [format "tree figures, %s at %s: arrival %.1f ps, target %.1f ps, %+.1f ps" $place $corner $arrival \
      $target [expr {$arrival - $target}]]
  }
  close $file
}

# Buffers that drive a lane pin alone, from the pin up to the first one that stands at the end of a span
# longer than reach (um)
proc lane_pin_chain {iterm reach} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    set source [net_driver $net]
    if {$source eq ""} {
      break
    }
    lassign [$source getAvgXY] found source_x source_y
    lassign [[$inst findITerm A] getAvgXY] found input_x input_y
    if {abs($source_x - $input_x) + abs($source_y - $input_y) > $reach * $units} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# View and mean insertion of the lane at one corner: the mean from the file beside the view, else the view's
# own clock tree path, which the placed lane's views set to the mean
proc lane_view_entry {lib} {
  set insertion_file [file rootname $lib].insertion
  if {[file exists $insertion_file]} {
    return [list $lib [read_insertion $insertion_file]]
  }
  return [list $lib [view_tree_path $lib clk 0]]
}
