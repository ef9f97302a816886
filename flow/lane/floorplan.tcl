# Lane floorplan: NETLIST and SDC in, OUT_DB and OUT_DEF out, and the abstract in LANE_LEF (or beside OUT_DB)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_verilog $::env(NETLIST)
link_design btl_lane
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Core size
# Flops are counted at the size of their scan twins, which replace them below, so that the swap does not
# push the lane over its utilization.
set content 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set content [expr {$content + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_area [expr {$content * (1 + $cell_area_growth) / $lane_utilization}]
set die_height [expr {round(sqrt($core_area) / $die_grid_y) * $die_grid_y + 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width [expr {ceil($core_area / $core_height / $die_grid_x) * $die_grid_x + 2 * $core_margin}]

# A later speed grade keeps the released lane's outline, given as LANE_DIE (width x height in um).
if {[info exists ::env(LANE_DIE)]} {
  lassign [split $::env(LANE_DIE) x] die_width die_height
  set core_height [expr {$die_height - 2 * $core_margin}]
}
set core_low $core_margin
set core_high [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "lane content %.0f um2, die %.3f x %.3f um" $content $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_low $core_low $core_high $core_top"
source $platform/openRoad/make_tracks.tcl

# Macros by master and name
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set node_rams {}
set context_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {u_node_ram_([0-9]+)} [$inst getName] -> index]} {
      error "node memory [$inst getName] has no u_node_ram_N in its name"
    }
    dict set node_rams $index $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend context_rams $inst
  }
}
if {[lsort -integer [dict keys $node_rams]] ne {0 1 2 3 4 5} || [llength $context_rams] != 3} {
  error "expected node memories 0 to 5 and three context regfiles"
}
set context_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context_rams]
set ram_master [[dict get $node_rams 0] getMaster]
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
set rf_master [[lindex $context_rams 0] getMaster]
set rf_width [micron [$rf_master getWidth]]
set rf_height [micron [$rf_master getHeight]]

# Pin order
# Pins follow the data flow. Beside the memory columns the east edge carries, from the south, the miss,
# wake and configuration ports, then step and bank words, then reply words nearest the band. The reply
# leaves from the ranks of the compare channel, which reach the east side only through the band, and the
# bank words feed the memory addresses the same way, so these two groups sit nearest the band. Bit i of
# each outgoing word lies next to bit i of the word that the top's crossbar returns, so the crossbar can be
# built in bit slices. The fill bus and the disp and result ports share the edge of the band.
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}
proc ports_of {args} {
  set bits {}
  foreach name $args {
    set found [port_bits $name]
    if {![llength $found]} {
      error "no port matches $name"
    }
    lappend bits {*}$found
  }
  return $bits
}
proc interleave {first second} {
  set bits {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend bits $a
    }
    if {$b ne ""} {
      lappend bits $b
    }
  }
  return $bits
}
set fill_fields {valid kind bank entry beat error node hold data}

set south_pins [concat \
  [ports_of miss_valid miss_context* miss_node* miss_resp_*] \
  [ports_of wake_* fill_free* tree_root* tree_pinned* lane_reset lane_index*] \
  [ports_of scan_en scan_in* scan_out* step_credit_*] \
  [ports_of step_valid step_bank* bank_valid bank_lane*] \
  [interleave [ports_of step_data*] [ports_of bank_data*]] \
  [ports_of bank_reply_valid bank_reply_lane* reply_valid] \
  [interleave [ports_of bank_reply_data*] [ports_of reply_data*]]]
set fill_pins {}
foreach field $fill_fields {
  lappend fill_pins {*}[ports_of fill_in_$field*]
}
set north_pins [ports_of disp_valid disp_fault disp_query* disp_release result_valid result_data* result_credit]

set placed [concat $south_pins $fill_pins $north_pins clk]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no place in the pin order"
  }
}

# Macro columns
# Three columns of two memories stand on the south edge. The key memories 0 to 3 face each other across the
# compare channel, so the first column is mirrored. Columns two and three stand side by side, and the
# pointer memories of column three face the pin strip. A macro's pins are on its west edge, and MY turns
# them to the east.
set site_width 0.054
set row_height 0.27

# The room beside the memories is shared between the compare channel and the east strip by the wires that
# must run along each between the memories' pins and the band: the driven inputs of the key memories for the
# channel, and for the strip those of the pointer memories, their outputs, which are registered at the pins
# and selected in the band, and the ports beside the columns. The key memories' outputs are compared where
# they leave. Without the pointer outputs the strip was 36 um wide and its top, where every one of these
# wires turns into the band, had 940 of the 2,020 routing violations left in a 10 um square.
proc signal_pins {inst direction} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq $direction && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
set channel_pins 0
foreach index {0 1 2 3} {
  incr channel_pins [signal_pins [dict get $node_rams $index] INPUT]
}
set strip_pins [expr {round([llength $placed] * 2 * $ram_height / $die_height)}]
foreach index {4 5} {
  incr strip_pins [signal_pins [dict get $node_rams $index] INPUT]
  incr strip_pins [signal_pins [dict get $node_rams $index] OUTPUT]
}
# Abutting memories broke the spacing rules between their blockages, and the pins at the ends of two stacked
# memories (clk at 46.6 um below, rd_out[0] at 0.05 um above) could not both be reached. Columns two and
# three stand 0.54 um apart (ten sites), and the two memories of a column 0.576 um apart (twelve M4 tracks,
# so the pins stay on track).
set column_gap 0.54
set stack_gap 0.576
set beside [expr {$core_high - $core_low - 3 * $ram_width - $column_gap}]
set east_strip [expr {$beside * $strip_pins / double($channel_pins + $strip_pins)}]
set pointer_x [expr {$core_high - $east_strip - $ram_width}]
set pointer_x [expr {floor($pointer_x / $site_width) * $site_width}]
set key_east_x [expr {$pointer_x - $column_gap - $ram_width}]
set key_east_x [expr {floor($key_east_x / $site_width) * $site_width}]
set channel [expr {$key_east_x - $core_low - $ram_width}]
puts [format "compare channel %.2f um, east strip %.2f um" $channel [expr {$core_high - $pointer_x - $ram_width}]]
set columns [list \
  [list 0 1 $core_low MY] \
  [list 2 3 $key_east_x R0] \
  [list 4 5 $pointer_x MY]]
foreach column $columns {
  lassign $column lower upper x orient
  set y $core_low
  foreach index [list $lower $upper] {
    place_macro -macro_name [[dict get $node_rams $index] getName] -location "$x $y" -orientation $orient -exact
    set y [expr {$y + $ram_height + $stack_gap}]
  }
}
set band_low [expr {$core_low + 2 * $ram_height + $stack_gap}]

# The gaps between the memories would be tunnels for M2 and M4 under the blockages of the memories beside
# them. Global route sent wires from the east strip to the compare channel through the gap between stacked
# memories, and the last router knots were at its ends, so the gaps are closed to routing below M5. The gap
# of a column stays open for 1 um in front of the pin edge, where the end pins of both memories are reached.
proc close_to_routing {x_low y_low x_high y_high} {
  global block units
  foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
      [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
  }
}
set pin_room 1.0
foreach column $columns {
  lassign $column lower upper x orient
  set gap_low [expr {$core_low + $ram_height}]
  set gap_high [expr {$gap_low + $stack_gap}]
  if {$orient eq "MY"} {
    close_to_routing $x $gap_low [expr {$x + $ram_width - $pin_room}] $gap_high
  } else {
    close_to_routing [expr {$x + $pin_room}] $gap_low [expr {$x + $ram_width}] $gap_high
  }
}
close_to_routing [expr {$key_east_x + $ram_width}] $core_low $pointer_x $band_low

# Context store
# The regfiles stand in a row in the north-west corner of the band, with their pins toward the pin strip.
# In the north-east corner, the wires of the two western regfiles had to pass under the third, in the same
# part of the band that the fill bus crosses, and that band overflowed. Their gaps leave rows of at least
# the tap length once the halos are cut away.
set rf_gap [expr {$tap_row_min + 2 * $macro_halo_x}]
set rf_gap [expr {ceil($rf_gap / $site_width) * $site_width}]
set rf_y [expr {floor(($core_top - $rf_height) / 0.048) * 0.048}]
set x $core_low
foreach rf $context_rams {
  place_macro -macro_name [$rf getName] -location "$x $rf_y" -orientation MY -exact
  set x [expr {ceil(($x + $rf_width + $rf_gap) / $site_width) * $site_width}]
}
foreach inst [concat [dict values $node_rams] $context_rams] {
  $inst setPlacementStatus FIRM
}

# Hold room at the macro pins
# Each driven macro input gets room for its hold buffers in a soft blockage in front of the pin edge. Global
# placement leaves the strip empty, and the hold buffers later fill it to about half its area.
set buffer_master [$db findMaster $hold_buffer_cell]
set buffer_area [expr {[micron [$buffer_master getWidth]] * [micron [$buffer_master getHeight]]}]
foreach inst [concat [dict values $node_rams] $context_rams] {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $pin ni {clk wclk rclk}} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set x_low [micron [$box xMin]]
  set x_high [micron [$box xMax]]
  set y_low [micron [$box yMin]]
  set y_high [micron [$box yMax]]
  set fill [expr {$hold_strip_fill / 100.0}]
  set depth [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($y_high - $y_low) / $fill}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x_high $y_low [expr {$x_high + $macro_halo_x + $depth}] $y_high]
  } else {
    set strip [list [expr {$x_low - $macro_halo_x - $depth}] $y_low $x_low $y_high]
  }
  create_blockage -region $strip -soft
  puts [format "%s: %d driven inputs, hold strip %.2f um" [$inst getName] $inputs $depth]
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Pin placement
suppress_message PPL 70
proc place_edge_pins {pins edge_x y_low y_high layer} {
  set count [llength $pins]
  set pitch [expr {($y_high - $y_low) / $count}]
  puts [format "%d pins from y %.2f to %.2f um, %.2f M4 tracks apart" $count $y_low $y_high [expr {$pitch / 0.048}]]
  set y [expr {$y_low + $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location "$edge_x $y" -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# The outer lanes' pins cross the inner lane on the tile's M6, one track each where they run straight, and
# inside the lane every pin's wire leaves the edge on M2 or M4. Packed into 46 um, the fill bus alone wanted
# 565 of the 714 M6 tracks at its height, and with 1.8 M4 tracks a pin the edge of the band overflowed. So
# the fill and north pins are interleaved, each group in its own order, and every pin gets the same share of
# the whole edge. The clock pin sits in the middle.
proc merge_evenly {first second} {
  set total [expr {[llength $first] + [llength $second]}]
  set merged {}
  set taken 0
  foreach pin $first {
    set due [expr {int(double([llength $merged] + 1) * [llength $second] / $total)}]
    while {$taken < $due} {
      lappend merged [lindex $second $taken]
      incr taken
    }
    lappend merged $pin
  }
  return [concat $merged [lrange $second $taken end]]
}
set edge_pins [concat $south_pins [merge_evenly $fill_pins $north_pins]]
set edge_pins [linsert $edge_pins [expr {[llength $edge_pins] / 2}] clk]
place_edge_pins $edge_pins $die_width 0 $die_height $pin_layer

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails feed the rows, and M5 straps carry the supply from the tile's M6 grid above. The straps pass over the
# memories, whose own grid only drops vias onto their M4 supply bars.
set strap_width 0.12
set strap_pitch 3.36
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# The straps are centred on the core, so that the rails at either end are fed from no more than half a
# pitch away. Cells at the pin strip draw the most current and sat beyond the last strap otherwise.
set core_width [expr {$core_high - $core_low}]
set pair_width [expr {$strap_pitch / 2 + $strap_width}]
set strap_offset [expr {fmod($core_width - $pair_width, $strap_pitch) / 2}]
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

define_pdn_grid -macro -name memories -cells {fakeram7_64x256 fakeregfile_64x64} -voltage_domains CORE \
  -halo "$macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y"
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Supply pins stay on M5, where the tile joins them. The core fills the die, so the rails reach its edge
# and their ends become pins too, which are removed.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}

# Scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"
global_connect

# Results
write_results

# Abstract for the tile
if {[info exists ::env(LANE_LEF)]} {
  set lane_lef $::env(LANE_LEF)
} else {
  set lane_lef [file dirname $::env(OUT_DB)]/btl_lane.lef
}
write_abstract_lef -bloat_occupied_layers $lane_lef
report_design_area
