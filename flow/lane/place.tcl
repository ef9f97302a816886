# Lane global placement and scan stitching: IN_DB and SDC in, OUT_DB, OUT_DEF and OUT_NETLIST out

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/results.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/lane/config.tcl
set_thread_count 8

read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# Port flops
# Every port has its own flop, and the 200 ps left to it inside the lane hold only if the flop sits at its
# pin. A flop that also feeds logic deep in the lane would otherwise be drawn away from its pin. The pins of
# each 10.8 um stretch of the pin edge therefore get a region beside them, as deep as their flops need at 60%
# density, which holds the flops.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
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
