# Lane global placement and scan stitching: IN_DB and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# Memory inputs shared across the pointer column
# Each fill bit drives a pointer memory in the east strip and two key memories in the compare channel. As one
# net its shortest tree splits at the top of the pointer column, where the placer and the repairs put the
# buffer that drives all three, and every fill bit turned there (run record "Lane slew at the pointer
# column's corner"). The key memories and each pointer memory get a buffer of their own instead. The key
# memories' buffer and the bit's driver are held with the bit's port flop below, so that their wire leaves
# westward through the band from the pin strip. The buffers are kept out of the repairs, which would take
# them out again. The clock tree stage releases the key memories' buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_followers {}
set pointer_buffers {}
set split_cells {}
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set pointer_pins {}
  set key_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$inst isBlock] && [regexp {u_node_ram_([0-9]+)} [$inst getName] -> index]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$index in {4 5}} {
        dict lappend pointer_pins $inst $pin
      } else {
        lappend key_pins $pin
      }
    }
  }
  if {$driver eq "" || ![dict size $pointer_pins] || ![llength $key_pins]} {
    continue
  }
  set key_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $key_pins \
    -buffer_name key_memories -net_name key_memories]
  set_dont_touch $key_buffer
  dict for {memory pins} $pointer_pins {
    set pointer_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -buffer_name pointer_memories -net_name pointer_memories]
    set_dont_touch $pointer_buffer
    dict lappend pointer_buffers $memory [$block findInst [get_full_name $pointer_buffer]]
  }
  incr split_nets

  # The driver is the port flop itself or an inverter behind it.
  set flop $driver
  if {![string match {SDF*} [[$driver getMaster] getName]]} {
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set flop ""
    if {$input_net ne "" && $input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
          set flop [$iterm getInst]
        }
      }
    }
  }
  if {$flop ne ""} {
    set followers [list [$block findInst [get_full_name $key_buffer]]]
    if {$flop ne $driver} {
      lappend followers $driver
    }
    dict lappend port_followers $flop {*}$followers
    foreach cell $followers {
      dict set split_cells $cell 1
    }
  }
}
puts "memory inputs split between the pointer and key memories: $split_nets, [dict size $port_followers] behind port flops"

# The pointer memories' buffers are held just beyond the hold strip in front of their memory. The hold repair
# puts its delay cells at the driver of a net with one load, and without these buffers such a cell at the
# pin strip was left driving 105 um down to the memory.
dict for {memory buffers} $pointer_buffers {
  set box [$memory getBBox]
  set x_low [$box xMax]
  foreach blockage [$block getBlockages] {
    set strip [$blockage getBBox]
    if {[$blockage isSoft] && [$strip xMin] == [$box xMax] && [$strip yMin] < [$box yMax] && [$box yMin] < [$strip yMax]} {
      set x_low [expr {max($x_low, [$strip xMax])}]
    }
  }
  if {$x_low == [$box xMax]} {
    error "no hold strip in front of [$memory getName]"
  }
  set region [odb::dbRegion_create $block "pointer_buffers_[$memory getName]"]
  odb::dbBox_create $region $x_low [$box yMin] [expr {$x_low + round(4.0 * $units)}] [$box yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "pointer_buffers_[$memory getName]"]
  foreach buffer $buffers {
    $group addInst $buffer
  }
}

# Port flops
# Every port has its own flop, and the 200 ps left to it inside the lane hold only if the flop sits at its
# pin. A flop that also feeds logic deep in the lane would otherwise be drawn away from its pin. The pins of
# each 10.8 um stretch of the pin edge therefore get a region beside them, as deep as their flops need at 60%
# density, which holds the flops. A split memory input draws its hold cells to the split, about as much area
# again as its inverter and buffer, so those two count twice.
set die [$block getDieArea]
set stretch [expr {round(10.8 * $units)}]
set cell_keys {}
set cell_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # An output may reach its flop through the inverter that restores its polarity. Such a cell joins the
  # flop only while it drives the port alone.
  set cells {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {$net ne "NULL" && [llength $cells] < 4} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {$loads == 0 || [string match {SDF*} $master]} {
        lappend cells $driver
      }
      if {[string match {SDF*} $master] || ![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells [$iterm getInst]
      }
    }
  }
  if {![llength $cells] || ![string match {SDF*} [[[lindex $cells end] getMaster] getName]]} {
    continue
  }
  foreach cell $cells {
    if {[dict exists $port_followers $cell]} {
      lappend cells {*}[dict get $port_followers $cell]
    }
  }

  set pin_box [$bterm getBBox]
  set index [expr {[$pin_box yCenter] / $stretch}]
  foreach cell $cells {
    if {![dict exists $cell_keys $cell] || [$bterm getIoType] eq "INPUT"} {
      dict set cell_keys $cell $index
      dict set cell_pins $cell [$pin_box yCenter]
    }
  }
}
set groups {}
set spans {}
dict for {cell key} $cell_keys {
  dict lappend groups $key $cell
  dict lappend spans $key [dict get $cell_pins $cell]
}

set port_cells 0
set row_height [expr {round(0.27 * $units)}]
dict for {index cells} $groups {
  set area 0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $split_cells $cell]} {
      set cell_area [expr {2 * $cell_area}]
    }
    set area [expr {$area + $cell_area}]
  }
  set low [expr {max([$die yMin], [tcl::mathfunc::min {*}[dict get $spans $index]] - $row_height)}]
  set high [expr {min([$die yMax], [tcl::mathfunc::max {*}[dict get $spans $index]] + $row_height)}]
  set depth [expr {max(round(2.16 * $units), round($area / ($high - $low) / 0.6))}]
  set region [odb::dbRegion_create $block "port_flops_$index"]
  odb::dbBox_create $region [expr {[$die xMax] - $depth}] $low [$die xMax] $high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "port_flops_$index"]
  foreach cell $cells {
    $group addInst $cell
    incr port_cells
  }
}
puts "port flops and their inverters held at their pins: $port_cells cells in [dict size $groups] regions"

# Global placement
# Cells take about a quarter of the room that the memories leave. A target density of 0.6 keeps the logic
# close to its pins and memories instead of spreading it over the whole band.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Lower-bound register
# lower_bound_q is kept unread for the lower-bound ECO, which joins it to the comparators' carry-in in metal
# (the ECO stage). Left to the placer, it sat beside its source at the pin strip, about 156 um and two
# memory columns away from the carry-in, and the spare buffer that drove the wire across the memories read
# 314 ps and 358 ps of slew at the 1.1 GHz grade. It is put at the centre of the carry-in's loads, which the
# leaf flag reaches from memory 5 through buffers and inverters, and legalization places it there.
proc single_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}
set leaf_register [single_register {u_bank.u_compare_array.leaf_q$*}]
set bound_register [single_register {u_bank.u_compare_array.lower_bound_q$*}]
set flag_net [[$leaf_register findITerm D] getNet]
while {[regexp {^(INV|BUF)} [[[net_driver $flag_net] getMaster] getName]]} {
  set flag_net [[[net_driver $flag_net] findITerm A] getNet]
}
set carry_loads {}
set nets [list $flag_net]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $leaf_register || [$inst getName] in $seen} {
      continue
    }
    lappend seen [$inst getName]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend carry_loads $inst
    }
  }
}
if {![llength $carry_loads]} {
  error "the leaf flag reaches no carry-in load"
}
set sum_x 0
set sum_y 0
foreach inst $carry_loads {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $carry_loads]}]
set centre_y [expr {$sum_y / [llength $carry_loads]}]
lassign [$bound_register getLocation] was_x was_y
$bound_register setLocation $centre_x $centre_y
puts [format "lower-bound register moved from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of %d carry-in loads" \
  [expr {$was_x / double($units)}] [expr {$was_y / double($units)}] [expr {$centre_x / double($units)}] \
  [expr {$centre_y / double($units)}] [llength $carry_loads]]

# Spare cells
# The islands go on free sites among the placed logic and are fixed there, so that the first legalization
# places the rest around them. Their flops take the clock before the tree and join the chains below.
set clock_net [[[$block findBTerm clk] getNet] getName]
set spare_islands [place_spare_islands -clock $clock_net -scan_enable scan_en -pitch $spare_pitch \
  -reach $spare_reach -share $spare_share -growth $spare_growth -array $spare_array \
  -halo [list $macro_halo_x $macro_halo_y]]

# Scan chains
set strip_height 10.0
set lengths [stitch_scan_chains $scan_chains $strip_height $sync_first_stage]
puts "scan chain lengths: $lengths"

# Scan enable tree
# scan_en is held by case analysis, which keeps repair from buffering it, so the case is lifted while the
# electrical repair builds its tree. The layout is made in functional mode, where scan_en is 0.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Results
write_results
set chain_file [open [file rootname $::env(OUT_DB)].chains w]
puts $chain_file $lengths
close $chain_file
report_design_area
