# Tile floorplan: NETLIST, SDC, LANE_LEF and LANE_LIB in, OUT_DB and OUT_DEF out

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/tile/scan.tcl
set_thread_count 8

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design btl_tile
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lanes by master and name
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btl_lane"} {
    if {![regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
      error "lane instance [$inst getName] is not u_lane0 to u_lane3"
    }
    dict set lanes $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  error "expected the four lanes u_lane0 to u_lane3"
}
set lane_master [$db findMaster btl_lane]
set lane_width [micron [$lane_master getWidth]]
set lane_height [micron [$lane_master getHeight]]

# Outline
# The lanes set the height, with a margin above and below that brings the tile to about 175 um, and the width
# follows from the 5:1 outline. Heights stay on a 2.16 um grid, a whole number of rows and M4 tracks, so the
# lanes' pins land on the tile's tracks.
set grid 2.16
set margin [expr {2 * $grid}]
set channel [expr {5 * $grid}]
set die_height [expr {ceil(($lane_height + 2 * $margin) / $grid) * $grid}]
set die_width [expr {5 * $die_height}]
set lane_y [expr {floor(($die_height - $lane_height) / 2 / $grid) * $grid}]

# The west strip holds the scan port stages and the buffers of the west-end pins. The east end has no pins
# and keeps one grid step.
set west_strip [expr {4 * $grid}]
set east_end $grid
set top_width [expr {$die_width - 4 * $lane_width - 2 * $channel - $west_strip - $east_end}]
puts [format "tile %.2f x %.2f um, lanes %.2f x %.2f um, channels %.2f um, west strip %.2f um, top region %.2f um" \
  $die_width $die_height $lane_width $lane_height $channel $west_strip $top_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl

# Lane row
# u_lane2 and u_lane3 are mirrored so that every lane turns its signal pins toward the top region. place_macro
# snaps each copy so that its M4 pins stay on the tile's tracks.
set top_low [expr {$west_strip + 2 * $lane_width + $channel}]
set top_high [expr {$top_low + $top_width}]
set lane_x [list \
  $west_strip \
  [expr {$west_strip + $lane_width + $channel}] \
  $top_high \
  [expr {$top_high + $lane_width + $channel}]]
foreach index {0 1 2 3} orient {R0 R0 MY MY} {
  set inst [dict get $lanes $index]
  place_macro -macro_name [$inst getName] -location "[lindex $lane_x $index] $lane_y" -orientation $orient
  $inst setPlacementStatus FIRM
}

# No rows stand in the strips above and below the lanes, so no cell and no wire of its own lands there. The
# regfiles are not placed yet and are left to the taps below.
suppress_message TAP 32
cut_rows -halo_width_x 0 -halo_width_y $margin
unsuppress_message TAP 32

# Regfiles
# The ten buffer regfiles stand in one row under the north edge, intake to the west below the query pins and
# result to the east below the result pins. The two halves of each 64-bit buffer column face each other
# across a shared gap (the west half mirrored, since a regfile's pins are on its west edge),
# where their write data fans out, their read data is selected and the hold buffers of their inputs find
# room. Pairs stand back to back, and the ends of the row stay open for the wires of the lanes' dispatch
# and result pins, which enter the top region beside it.
proc buffer_order {a b} {
  set keys {}
  foreach inst [list $a $b] {
    if {![regexp {g_half\\?\[([0-9])\\?\].*g_column\\?\[([0-9])\\?\]} [$inst getName] -> half column]} {
      error "regfile [$inst getName] has no g_half and g_column index"
    }
    lappend keys [expr {$column * 2 + $half}]
  }
  return [expr {[lindex $keys 0] - [lindex $keys 1]}]
}
set intake_rfs {}
set result_rfs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[string match u_intake.* [$inst getName]]} {
    lappend intake_rfs $inst
  } elseif {[string match u_result.* [$inst getName]]} {
    lappend result_rfs $inst
  } else {
    error "regfile [$inst getName] belongs to neither the intake nor the result buffer"
  }
}
if {[llength $intake_rfs] != 6 || [llength $result_rfs] != 4} {
  error "expected 6 intake and 4 result regfiles, found [llength $intake_rfs] and [llength $result_rfs]"
}
set rf_master [$db findMaster fakeregfile_128x64]
set rf_width [micron [$rf_master getWidth]]
set rf_height [micron [$rf_master getHeight]]

set halo_x 1.08
set halo_y 0.54
set site_width 0.054
set row_height 0.27
set end_space [expr {3 * $grid}]
set back_space [expr {2 * $halo_x}]
set pairs 5
set pair_gap [expr {($top_width - 2 * $end_space - 2 * $pairs * $rf_width - ($pairs - 1) * $back_space) / $pairs}]
set pair_gap [expr {floor($pair_gap / $site_width) * $site_width}]
set pair_pitch [expr {2 * $rf_width + $pair_gap + $back_space}]
set rf_y [expr {floor(($die_height - $margin - $rf_height) / $row_height) * $row_height}]
set regfiles [concat [lsort -command buffer_order $intake_rfs] [lsort -command buffer_order $result_rfs]]

# The regfile pins are 24 nm squares on the macro edge. Where an M5 track runs within about 13 nm inside
# that edge, the router reaches the pins by vias from M5 whose landings crowd the M4 wires between the pins.
# Three regfiles placed that way were left with 800 markers along their pin edges, and all ten with 1,500
# when every pin column was centred on a track. Each regfile is therefore placed so that an M5 track runs
# 30 nm inside its pin edge, as on the regfiles that routed clean.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_first [micron [lindex $m5_tracks 0]]
set m5_pitch [micron [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set track_inset 0.030
proc nearest_track {x} {
  global m5_first m5_pitch
  return [expr {$m5_first + round(($x - $m5_first) / $m5_pitch) * $m5_pitch}]
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$top_low + $end_space + $pair * $pair_pitch}]
  set west [expr {[nearest_track [expr {$west + $rf_width - $track_inset}]] - $rf_width + $track_inset}]
  set east [expr {$west + $rf_width + $pair_gap}]
  set east [expr {[nearest_track [expr {$east + $track_inset}]] - $track_inset}]
  place_macro -macro_name [[lindex $regfiles [expr {2 * $pair}]] getName] -location "$west $rf_y" -orientation MY
  place_macro -macro_name [[lindex $regfiles [expr {2 * $pair + 1}]] getName] -location "$east $rf_y" -orientation R0
}
foreach inst $regfiles {
  $inst setPlacementStatus FIRM
}
puts [format "regfile pairs at %.2f um pitch, gap between the halves %.2f um" $pair_pitch $pair_gap]

# Channels
# Outside the top region the rows take only repeaters, port buffers and the scan port stages, so global
# placement is kept out by soft blockages, which buffering and legalization may still use.
create_blockage -region [list 0 0 $top_low $die_height] -soft
create_blockage -region [list $top_high 0 $die_width $die_height] -soft

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Pins
source $flow_dir/tile/pins.tcl

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins feed the rows, M5 straps stand over the top region, and M6 and M7 straps run the whole tile so
# that they reach the lanes' M5 supply pins. M8 and M9 carry the supply from the bumps. Every strap pattern
# starts with VSS at its offset (the strap's centre line), which the macro grids below rely on. No signal is
# routed on M8 or M9, so M8 is at its 2 um width limit with the 1 um spacing of wide metal and M9 is 3 um
# wide with the same gap. M8 starts at 5 um: from 2 um, pdngen left an M7 piece under each mirrored lane
# that crossed the die edge by 9 nm.
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.0
set m6_width 0.288
set m6_spacing 5.112
set m6_pitch 10.8
set m6_offset 2.0
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
set m9_width 3.0
set m9_pitch 8.0
set m9_offset 2.0
add_pdn_stripe -grid tile -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the 45 nm spacing that the rule deck wants.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
# Default V8 arrays break the GDS wire check.
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# The drop analysis takes a lane's current at the middle of each of its M5 supply pins (and at their ends),
# up to 6 um of 0.12 um M5 away from the nearest tile M6 strap of its net. A VSS and a VDD strap therefore
# cross each lane at its middle, 0.09 um below and 0.61 um above it. This pair stands four M6 tracks above
# the centred position because it routed with the best timing of the positions tried: the top's port paths
# moved by tens of ps from one position to the next. Over the lanes M7 straps stand at half the M6 pitch,
# since a V6 array at the cut pitch below holds only six cuts. Elsewhere M7 keeps the tile's pitch: at half
# of it over the whole tile, global routing overflowed 3.5 times as many edges along the lanes and timing
# fell. A macro grid takes over the tile's straps on its layers, so the lanes' grid repeats the tile's M6
# pattern, counted from the lane's own origin.
set lane_m6_offset [expr {fmod($m6_offset + $m6_width + $m6_spacing - $lane_y, $m6_pitch)}]
if {$lane_m6_offset < 0} {
  set lane_m6_offset [expr {$lane_m6_offset + $m6_pitch}]
}
define_pdn_grid -macro -name lanes -cells btl_lane -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lanes -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $lane_m6_offset -starts_with POWER
add_pdn_stripe -grid lanes -layer M6 -width $m6_width -spacing [expr {0.7 - $m6_width}] -pitch $m6_pitch \
  -offset [expr {$lane_height / 2 - 0.094}] -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# Over each regfile three VSS and VDD pairs of M5 straps cross its M4 supply bars at 2.4 um, and an M7 strap
# over each M5 strap takes the current up through stacked V5 and V6 arrays wherever a tile M6 strap crosses,
# instead of along the thin M6 to the tile's M7. The drop analysis draws a regfile's current at the middle of
# each bar, so a VDD strap is centred there and its VSS partner stands 0.5 um west. These M7 straps replace
# the tile's over the regfiles, where few signal wires run on M7.
define_pdn_grid -macro -name regfiles -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$halo_x $halo_y $halo_x $halo_y"
set rf_strap_pitch 2.4
add_pdn_stripe -grid regfiles -layer M5 -width 0.408 -spacing 0.092 -pitch $rf_strap_pitch \
  -offset [expr {$rf_width / 2 - 0.5 - $rf_strap_pitch}] -number_of_straps 3 -starts_with GROUND
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.156 -pitch $rf_strap_pitch \
  -offset [expr {$rf_width / 2 - 0.7 - $rf_strap_pitch}] -number_of_straps 3 -starts_with GROUND
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8}
pdngen -dont_add_pins

# Bumps
# The supply enters at bumps on a 36 um grid, VDD and VSS alternating as on a checkerboard, so the bumps of one
# rail stand about 51 um apart. Each bump lands on the M9 straps of its net under its 16 um pad, and these
# landings are the tile's supply pins, so the drop analysis feeds the grid where the package does. Pad edges
# are snapped to the middles of the gaps between straps, so every pad holds two whole straps of each net.
set bump_pitch 36.0
set pad_half 8.0
set bump_columns [expr {round($die_width / $bump_pitch)}]
set bump_rows [expr {round($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set gap_middle [expr {$m9_offset + $m9_pitch / 4}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} sig_type {POWER GROUND} parity {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [odb::dbBTerm_create $net $net_name]
  $port setSigType $sig_type
  $port setIoType INOUT
  set landings 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$bump_x0 + $column * $bump_pitch}]
      set x [expr {$gap_middle + round(($x - $gap_middle) / ($m9_pitch / 2)) * $m9_pitch / 2}]
      set x [expr {round($x * $units)}]
      set y [expr {round(($bump_y0 + $row * $bump_pitch) * $units)}]
      set half [expr {round($pad_half * $units)}]
      set pin [odb::dbBPin_create $port]
      foreach strap $straps {
        lassign $strap x_low y_low x_high y_high
        set left [expr {max($x_low, $x - $half)}]
        set right [expr {min($x_high, $x + $half)}]
        set bottom [expr {max($y_low, $y - $half)}]
        set top [expr {min($y_high, $y + $half)}]
        if {$right - $left == $x_high - $x_low && $bottom < $top} {
          odb::dbBox_create $pin $m9 $left $bottom $right $top
          incr landings
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
  puts "$net_name: $landings bump landings on M9"
}

# Scan flops
set swapped [swap_tile_scan_flops scan_en]
puts "scan flops: $swapped"
global_connect
report_design_area

# Results
write_results
