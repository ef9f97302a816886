# Spare cell islands for metal-only ECOs, shared by the lane and the tile

# Island content
# Every island holds one cell of each kind, named spare_<island>_<kind>. AO22 with the inverter serves as
# a 2:1 mux, since the kit has none. The flop is the chains' own kind, so stitching takes it in.
set spare_kinds {
  inv INVx4_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
# Two rows of about 3 um, so that the tie's net stays short
set spare_rows {
  {flop tie inv buf nand2 nor2}
  {and2 or2 aoi21 oai21 aoi22 oai22 ao22}
}

proc spare_units {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc is_spare {name} {
  return [string match spare_* $name]
}

# Cells that the islands must reach: placed standard cells other than taps, fill, hold buffers and spares,
# as {x y name at_pin} in um
proc spare_logic_points {} {
  set units [spare_units]
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set name [$inst getName]
    if {[is_spare $name] || [regexp {^hold[0-9]+$} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($units)}]
    set y [expr {[$box yCenter] / double($units)}]

    # Repair gives each macro pin on a tie a tie of its own, which legalization carries to the pin, so
    # such a tie counts at each of its macro pins.
    set pins {}
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[[$load getInst] isBlock]} {
            lassign [$load getAvgXY] found pin_x pin_y
            if {$found} {
              lappend pins [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}] \
                "$name at [[$load getInst] getName]/[[$load getMTerm] getName]" 1]
            }
          }
        }
      }
    }
    if {[llength $pins]} {
      lappend points {*}$pins
      continue
    }
    lappend points [list $x $y $name 0]
  }
  return $points
}

# Free room
# Each row keeps the x intervals that no macro or its halo, blockage, region, routing obstruction or fixed
# cell covers. The placed logic is left out, since the detailed placer moves it aside.
proc spare_free_rows {halo_x halo_y} {
  global spare_free spare_row_orient spare_row_height spare_site spare_row_x
  set block [ord::get_db_block]
  set units [spare_units]
  set spare_free [dict create]
  set spare_row_orient [dict create]
  set spare_row_x [dict create]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spare_row_height [$box dy]
    set spare_site [[$row getSite] getWidth]
    dict lappend segments $y [list [$box xMin] [$box xMax]]
    dict set spare_row_orient $y [$row getOrient]
    dict set spare_row_x $y [$box xMin]
  }

  set halo_dx [expr {round($halo_x * $units)}]
  set halo_dy [expr {round($halo_y * $units)}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend taken [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
        [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  dict for {y spans} $segments {
    set y_high [expr {$y + $spare_row_height}]
    set cuts {}
    foreach rect $taken {
      lassign $rect x_low rect_y_low x_high rect_y_high
      if {$rect_y_low < $y_high && $y < $rect_y_high} {
        lappend cuts [list $x_low $x_high]
      }
    }
    dict set spare_free $y [spare_subtract $spans $cuts]
  }
}

# Intervals less the cuts, both as lists of {low high}
proc spare_subtract {spans cuts} {
  set cuts [lsort -integer -index 0 $cuts]
  set free {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} {
        continue
      }
      if {$cut_low > $low} {
        lappend free [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
      if {$low >= $high} {
        break
      }
    }
    if {$low < $high} {
      lappend free [list $low $high]
    }
  }
  return $free
}

proc spare_intersect {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend both [list $low $high]
      }
    }
  }
  return $both
}

# Width of an island in database units, on the site grid
proc spare_island_width {} {
  global spare_kinds spare_rows spare_site
  set db [ord::get_db]
  set width 0
  foreach row $spare_rows {
    set row_width 0
    foreach kind $row {
      incr row_width [[$db findMaster [dict get $spare_kinds $kind]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return [expr {int(ceil(double($width) / $spare_site)) * $spare_site}]
}

# Nearest free spot for an island whose centre would be at (x, y) um: lower left corner in database units,
# or {} if there is none
proc spare_find_spot {x y} {
  global spare_free spare_row_height spare_site spare_row_x
  set units [spare_units]
  set width [spare_island_width]
  set height [expr {[llength $::spare_rows] * $spare_row_height}]
  set target_x [expr {round($x * $units - $width / 2.0)}]
  set target_y [expr {$y * $units - $height / 2.0}]
  set best {}
  set best_distance 0
  foreach y_low [lsort -integer [dict keys $spare_free]] {
    set free [dict get $spare_free $y_low]
    for {set row 1} {$row < [llength $::spare_rows]} {incr row} {
      set upper [expr {$y_low + $row * $spare_row_height}]
      if {![dict exists $spare_free $upper]} {
        set free {}
        break
      }
      set free [spare_intersect $free [dict get $spare_free $upper]]
    }
    set dy [expr {$y_low - $target_y}]
    if {$best ne "" && abs($dy) >= $best_distance} {
      continue
    }
    set origin [dict get $spare_row_x $y_low]
    foreach span $free {
      lassign $span low high
      set first [expr {$origin + int(ceil(double($low - $origin) / $spare_site)) * $spare_site}]
      set last [expr {$origin + int(floor(double($high - $width - $origin) / $spare_site)) * $spare_site}]
      if {$last < $first} {
        continue
      }
      set x_low [expr {$origin + round(double($target_x - $origin) / $spare_site) * $spare_site}]
      set x_low [expr {min(max($x_low, $first), $last)}]
      set distance [expr {hypot($x_low - $target_x, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x_low $y_low]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Centre (um) of an island at a spot, as {name x y}
proc spare_spot_centre {spot} {
  set units [spare_units]
  set height [expr {[llength $::spare_rows] * $::spare_row_height}]
  return [list "" [expr {([lindex $spot 0] + [spare_island_width] / 2.0) / $units}] \
    [expr {([lindex $spot 1] + $height / 2.0) / $units}]]
}

# One island at a spot from spare_find_spot. Gates and the tie are kept out of every repair at once. The
# flop must stay free until the clock tree is built, because the tree builder reconnects its clock pin.
proc spare_island_create {island spot clock_net enable_net} {
  global spare_kinds spare_rows spare_row_height spare_row_orient spare_free
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $spot x_low y_low
  set prefix spare_$island

  set cells [dict create]
  set y $y_low
  foreach row $spare_rows {
    set x $x_low
    foreach kind $row {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_kinds $kind]] ${prefix}_$kind]
      $inst setOrient [dict get $spare_row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $kind $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr y $spare_row_height
  }

  # Inputs tied low, the flop's D too
  set tie [dict get $cells tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  dict for {kind inst} $cells {
    if {$kind in {tie flop}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm CLK] connect $clock_net

  dict for {kind inst} $cells {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  # The island's rows are taken.
  set width [spare_island_width]
  set y $y_low
  foreach row $spare_rows {
    dict set spare_free $y [spare_subtract [dict get $spare_free $y] [list [list $x_low [expr {$x_low + $width}]]]]
    incr y $spare_row_height
  }
  return [lreplace [spare_spot_centre $spot] 0 0 $island]
}

# Distance (um) from each point to the nearest island centre
proc spare_reach_of {points islands} {
  set reach {}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach island $islands {
      set distance [expr {hypot($x - [lindex $island 1], $y - [lindex $island 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend reach $nearest
  }
  return $reach
}

proc spare_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Island near (x, y) um, appended to the caller's list of islands
proc spare_add_island {list_name x y why} {
  global spare_clock_net spare_enable_net
  upvar 1 $list_name islands
  set spot [spare_find_spot $x $y]
  if {$spot eq ""} {
    error "no free room for a spare island near ($x, $y)"
  }
  set island [spare_island_create [format i%02d [llength $islands]] $spot $spare_clock_net $spare_enable_net]
  lappend islands $island
  puts [format "spare island %s at (%.2f, %.2f) um, %s" {*}$island $why]
  return $island
}

# Islands over the placed logic
# Options: -clock NET and -scan_enable NET for the flops; -pitch, the grid over the logic (um); -reach, the
# distance (um) within which every logic cell must have an island, less an allowance for what later
# stages move; -share, the spare cells' least share of the logic cells, and -growth, what the logic is
# expected to grow by up to the final layout; -array, a pattern of the cells of a block that gets islands
# of its own; -halo {X Y} around the macros. Returns the islands as {name x y} in um.
proc place_spare_islands {args} {
  global spare_kinds
  array set option {-pitch 40 -reach 24 -share 0.01 -growth 0.15 -array "" -halo {0 0} -min_cells 20}
  array set option $args
  foreach required {-clock -scan_enable} {
    if {![info exists option($required)]} {
      error "place_spare_islands needs $required"
    }
  }
  set block [ord::get_db_block]
  global spare_clock_net spare_enable_net
  set spare_clock_net [$block findNet $option(-clock)]
  set spare_enable_net [$block findNet $option(-scan_enable)]
  if {$spare_clock_net eq "NULL" || $spare_enable_net eq "NULL"} {
    error "no net $option(-clock) or $option(-scan_enable) for the spare flops"
  }
  spare_free_rows {*}$option(-halo)
  set points [spare_logic_points]

  # Cells that the placer left over a macro are legalized beside it later, so they only count. Ties at a
  # macro pin stay.
  set units [spare_units]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($units) - [lindex $option(-halo) 0]}] \
        [expr {[$box yMin] / double($units) - [lindex $option(-halo) 1]}] \
        [expr {[$box xMax] / double($units) + [lindex $option(-halo) 0]}] \
        [expr {[$box yMax] / double($units) + [lindex $option(-halo) 1]}]]
    }
  }
  set all_points $points
  set points {}
  foreach point $all_points {
    lassign $point x y name at_pin
    if {$at_pin} {
      lappend points $point
      continue
    }
    set covered 0
    foreach macro $macros {
      lassign $macro x_low y_low x_high y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend points $point
    }
  }
  set islands {}
  set pitch $option(-pitch)

  # The array's own islands: one at its centroid and one in each half of a two-way split of its cells,
  # unless that lies within half a pitch of one already placed
  if {$option(-array) ne ""} {
    set members {}
    foreach point $points {
      if {[string match $option(-array) [lindex $point 2]]} {
        lappend members $point
      }
    }
    if {[llength $members] < 2} {
      error "only [llength $members] cells match $option(-array)"
    }
    lassign [spare_centroid $members] x y
    spare_add_island islands $x $y "centroid of [llength $members] $option(-array) cells"
    set by_x [lsort -real -index 0 $members]
    set by_y [lsort -real -index 1 $members]
    set spread_x [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set spread_y [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
    set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
    for {set round 0} {$round < 20} {incr round} {
      set groups {{} {}}
      foreach point $members {
        lassign $point px py
        set side [expr {hypot($px - [lindex $centres 0 0], $py - [lindex $centres 0 1]) \
          > hypot($px - [lindex $centres 1 0], $py - [lindex $centres 1 1])}]
        lset groups $side [concat [lindex $groups $side] [list $point]]
      }
      set centres [list [spare_centroid [lindex $groups 0]] [spare_centroid [lindex $groups 1]]]
    }
    foreach centre $centres group $groups {
      lassign $centre x y
      if {[lindex [spare_reach_of [list [list $x $y]] $islands] 0] > $pitch / 2.0} {
        spare_add_island islands $x $y "[llength $group] of the array's cells"
      }
    }
  }

  # Grid over the logic: an island at the centroid of each square that holds enough cells
  set by_x [lsort -real -index 0 $points]
  set by_y [lsort -real -index 1 $points]
  set x_low [lindex $by_x 0 0]
  set y_low [lindex $by_y 0 1]
  set squares [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend squares [list [expr {int(($x - $x_low) / $pitch)}] [expr {int(($y - $y_low) / $pitch)}]] $point
  }
  foreach key [lsort [dict keys $squares]] {
    set members [dict get $squares $key]
    if {[llength $members] < $option(-min_cells)} {
      continue
    }
    lassign [spare_centroid $members] x y
    if {[llength $islands] && [lindex [spare_reach_of [list [list $x $y]] $islands] 0] < $pitch / 2.0} {
      continue
    }
    spare_add_island islands $x $y "grid square $key, [llength $members] cells"
  }

  # Cells out of reach: an island at the centroid of the densest group of them
  set unreachable {}
  while {1} {
    set open {}
    foreach point $points reach [spare_reach_of $points $islands] {
      if {$reach > $option(-reach) && [lindex $point 2] ni $unreachable} {
        lappend open $point
      }
    }
    if {![llength $open]} {
      break
    }
    set best {}
    set best_count 0
    foreach seed $open {
      lassign $seed sx sy
      set group {}
      foreach point $open {
        if {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) <= $option(-reach) / 2.0} {
          lappend group $point
        }
      }
      if {[llength $group] > $best_count} {
        set best $group
        set best_count [llength $group]
        set best_seed $seed
      }
    }
    lassign [spare_centroid $best] x y
    set spot [spare_find_spot $x $y]
    if {$spot eq "" || [lindex [spare_reach_of [list $best_seed] [list [spare_spot_centre $spot]]] 0] > $option(-reach)} {
      lappend unreachable [lindex $best_seed 2]
      continue
    }
    spare_add_island islands $x $y "[llength $best] cells out of reach"
  }
  if {[llength $unreachable]} {
    puts "spare islands: no free room within reach of [llength $unreachable] cells, such as [lindex $unreachable 0]"
  }

  # Count: the farthest cells get islands until the share is met with the expected growth
  set cells_per_island [dict size $spare_kinds]
  set needed [expr {int(ceil($option(-share) * [llength $all_points] * (1 + $option(-growth)) / $cells_per_island))}]
  while {[llength $islands] < $needed} {
    set farthest {}
    set farthest_reach -1
    foreach point $points reach [spare_reach_of $points $islands] {
      if {$reach > $farthest_reach} {
        set farthest $point
        set farthest_reach $reach
      }
    }
    set group {}
    foreach point $points {
      if {hypot([lindex $point 0] - [lindex $farthest 0], [lindex $point 1] - [lindex $farthest 1]) <= $pitch / 2.0} {
        lappend group $point
      }
    }
    lassign [spare_centroid $group] x y
    spare_add_island islands $x $y [format "count, %.1f um from the nearest island" $farthest_reach]
  }

  set worst 0
  set worst_cell ""
  foreach point $points reach [spare_reach_of $points $islands] {
    if {$reach > $worst} {
      set worst $reach
      set worst_cell [lindex $point 2]
    }
  }
  puts [format "spare islands: %d with %d cells for %d logic cells, worst reach %.1f um (%s)" \
    [llength $islands] [expr {[llength $islands] * $cells_per_island}] [llength $all_points] $worst $worst_cell]
  global_connect
  return $islands
}

# The spare flops join the repairs' keep-out once the clock tree has reconnected their clock pins.
proc lock_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spare flops kept out of repairs: $count"
}
