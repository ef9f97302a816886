# Cells of a level by kind, and what the inserted buffers serve: IN_DB in (and LANE_LEF for the tile),
# REPORT out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set here [expr {[$block getName] eq "btl_lane" ? "lane" : "top"}]

# Kind of a cell from its master and the name that its stage gave it
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return [expr {$::here eq "lane" ? "memories" : "lanes and regfiles"}]
  }
  if {[string match spare_* $name]} {
    return "spare cells and their ties"
  }
  if {[string match DECAP* $master_name]} {
    return "decap"
  }
  switch [$master getType] {
    CORE_SPACER {return "filler"}
    CORE_WELLTAP {return "tap and endcap"}
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  }
  if {[regexp {^clkbuf_} $name] || [regexp {^scan_clock_} $name] || [regexp {_[wr]?clk_buffer$} $name] || [regexp {^u_lane[0-3]_clk_} $name]} {
    return "clock tree buffers"
  }
  if {[regexp {_copy_[0-9]+$} $name] && [string match ICG* $master_name]} {
    return "clock gate copies"
  }
  if {[regexp {^(key|pointer)_memories[0-9]*$} $name]} {
    return "memory input splits"
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^[A-Za-z0-9_]+_port[0-9]*$} $name]} {
    return "port buffers"
  }
  if {[regexp {^rebuffer[0-9]+$} $name]} {
    return "timing repeaters"
  }
  if {[regexp {^(load_slew|max_length|max_cap|wire)[0-9]+$} $name]} {
    return "slew and length repeaters"
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return "logic rebuilt by setup repair"
  }
  if {[regexp {^scan_(in|out)(_cfg)?_q} $name]} {
    return "scan port stages"
  }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return "tie cells"
  }
  # Synthesis names its cells _N_ or by their path in the RTL. Any other name comes from a stage that this
  # list does not know, and is refused rather than counted as logic.
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$]} $name]} {
    return "logic from synthesis"
  }
  error "cell $name ($master_name) is of no known kind"
}

# Class of a pin that a buffer chain starts or ends on
# Lane pins keep their lane, since the outer lanes lie behind the inner ones. Bus indices are dropped.
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  regsub -all {\\?\[[0-9]+\\?\]} [[$iterm getMTerm] getName] {} pin
  if {[$master isBlock]} {
    if {[regexp {^u_lane[0-3]$} $name]} {
      return "$name/$pin"
    }
    regexp {^(u_[a-z_]+)} $name -> unit
    return "$unit [expr {[string match fakeram* $master_name] ? "memory" : "regfile"}] $pin"
  }
  set unit top
  regexp {^(u_[a-z_]+)[.]} $name -> unit
  if {[regexp {^scan_(in|out)(_cfg)?_q} $name]} {
    return "scan port stage $pin"
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    return "$unit flop $pin"
  }
  if {[string match ICG* $master_name]} {
    return "$unit clock gate $pin"
  }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return "tie"
  }
  return "$unit logic"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Where a net's signal comes from, through buffers
proc source_class {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        regsub -all {\\?\[[0-9]+\\?\]} [$bterm getName] {} port
        return "port $port"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [pin_class $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Loads at the end of a net's buffer tree, as a dict of class and count, kept for every net visited
set sink_memo [dict create]
proc sink_classes {net} {
  global sink_memo
  if {[dict exists $sink_memo $net]} {
    return [dict get $sink_memo $net]
  }
  set classes [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      regsub -all {\\?\[[0-9]+\\?\]} [$bterm getName] {} port
      dict incr classes "port $port"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict for {class count} [sink_classes $output] {
          dict incr classes $class $count
        }
      }
    } else {
      dict incr classes [pin_class $iterm]
    }
  }
  dict set sink_memo $net $classes
  return $classes
}

# The class with the most loads, with the number of other classes behind it
proc main_sink {classes} {
  set best ""
  set best_count 0
  foreach class [lsort [dict keys $classes]] {
    if {[dict get $classes $class] > $best_count} {
      set best $class
      set best_count [dict get $classes $class]
    }
  }
  set others [expr {[dict size $classes] - 1}]
  if {$others > 0} {
    return "$best (and $others more)"
  }
  return $best
}

# Path group of a buffer from its source and main load, coarser than the classes
proc path_group {source sink} {
  if {[regexp { SI\M} $sink]} {
    return "scan shift paths"
  }
  if {[regexp {^u_lane[0-3]/fill_in} $sink]} {
    return "fill bus to the lanes"
  }
  if {[regexp {^u_lane([0-3])/} $sink -> lane]} {
    return [expr {$lane in {0 3} ? "top to the outer lanes" : "top to the inner lanes"}]
  }
  if {[regexp {^u_lane([0-3])/} $source -> lane]} {
    return [expr {$lane in {0 3} ? "outer lanes to the top" : "inner lanes to the top"}]
  }
  set macros [expr {$::here eq "lane" ? "memories" : "regfiles"}]
  set macro_sink [regexp { (regfile|memory) } $sink]
  if {[string match "port *" $source]} {
    return [expr {$macro_sink ? "input ports to the $macros" : "input ports to the $::here"}]
  }
  if {[string match "port *" $sink]} {
    return "$::here to output ports"
  }
  if {$macro_sink} {
    return "$::here to the $macros"
  }
  return "inside the $::here"
}

# Region of the tile under a cell, west to east (at the lane, none)
set regions {}
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane$index]
  if {$lane ne "NULL"} {
    set box [$lane getBBox]
    lappend regions [list [$box xMin] [$box xMax] u_lane$index]
  }
}
proc region {inst} {
  global regions
  if {![llength $regions]} {
    return "lane"
  }
  set x [[$inst getBBox] xCenter]
  set names {"west strip" "over u_lane0" "west channel" "over u_lane1" "top region" "over u_lane2" "east channel"
    "over u_lane3" "east end"}
  set index 0
  foreach lane $regions {
    lassign $lane low high
    if {$x < $low} {
      return [lindex $names $index]
    }
    if {$x <= $high} {
      return [lindex $names [expr {$index + 1}]]
    }
    incr index 2
  }
  return [lindex $names end]
}

# Tally
# Buffers that repair put on the scan_en net form the scan enable tree, whatever stage named them.
set buffer_kinds {"hold buffers" "timing repeaters" "slew and length repeaters" "port buffers"}
set kinds [dict create]
set served [dict create]
set grouped [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind in $buffer_kinds && $kind ne "hold buffers"
      && [source_class [[$inst findITerm A] getNet]] eq "port scan_en"} {
    set kind "scan enable tree"
  }
  dict incr kinds $kind
  if {$kind in $buffer_kinds} {
    set source [source_class [[$inst findITerm A] getNet]]
    set sink [main_sink [sink_classes [[$inst findITerm Y] getNet]]]
    dict incr served [list $kind "$source -> $sink"]
    dict incr grouped [list $kind [path_group $source $sink]]
    dict incr placed [list $kind [region $inst]]
  }
}

# Report
set report [open $::env(REPORT) w]
set physical {decap filler "tap and endcap" "lanes and regfiles" memories}
set top_cells 0
puts $report "kind\tcells"
foreach kind [lsort [dict keys $kinds]] {
  if {$kind ni $physical} {
    puts $report "$kind\t[dict get $kinds $kind]"
    incr top_cells [dict get $kinds $kind]
  }
}
puts $report "$here cells without fill\t$top_cells"
foreach kind $physical {
  if {[dict exists $kinds $kind]} {
    puts $report "$kind\t[dict get $kinds $kind]"
  }
}
puts $report "all instances\t[llength [$block getInsts]]"

foreach {title table} [list "path group" $grouped "region" $placed "source -> main load" $served] {
  puts $report "\nkind\t$title\tcells"
  set rows {}
  dict for {key count} $table {
    lappend rows [list {*}$key $count]
  }
  foreach row [lsort -index 0 [lsort -integer -decreasing -index 2 $rows]] {
    puts $report [join $row \t]
  }
}
close $report
puts "$here cells without fill: $top_cells"
