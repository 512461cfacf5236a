proc flow_list {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

proc bind_block {} {
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# round to a multiple of step plus offset, in database units
proc snap_down {value step {offset 0}} {
  return [expr {$offset + (($value - $offset) / $step) * $step}]
}

proc snap_up {value step {offset 0}} {
  return [expr {$offset + ((($value - $offset) + $step - 1) / $step) * $step}]
}

proc read_stage {stage} {
  load_libraries
  read_db [file join $::results $stage.odb]
  bind_block
  load_constraints
}

proc save_stage {stage} {
  write_db [file join $::results $stage.odb]
  write_def [file join $::results $stage.def]
}

proc find_macros {master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# x and y are the lower-left corner of the placed outline, in database units
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc add_halo {inst halo} {
  set margin [dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro named $name"
  }
  return [list [$master getWidth] [$master getHeight]]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

# the scan flop with the same clock edge, drive and output as a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}

proc excluded_from_scan {inst_name master_name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  foreach pattern $::scan_exclude_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# standard-cell and macro area in square microns, counting each flop at its scan twin's size
proc design_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set twin [scan_twin $name]
    if {$twin ne "" && ![excluded_from_scan [$inst getName] $name]} {
      set master [$::db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc track_positions {layer_name} {
  set layer [[$::db getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# places ports in the given order along one edge, from start towards stop (database units),
# pin i on the first track of its layer at or beyond start + i * step, taking the layers in turn
proc place_pin_row {ports edge start stop layers step} {
  set die [$::block getDieArea]
  set direction [expr {$stop > $start ? 1 : -1}]
  foreach layer $layers {
    set tracks($layer) [track_positions $layer]
    if {$direction < 0} {
      set tracks($layer) [lreverse $tracks($layer)]
    }
  }
  set count 0
  foreach port $ports {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set target [expr {$start + $direction * $count * $step}]
    set found ""
    foreach track $tracks($layer) {
      if {$direction * ($track - $target) >= 0} {
        set found $track
        break
      }
    }
    if {$found eq "" || $direction * ($found - $stop) > 0} {
      error "pins from [lindex $ports 0] on: no room for $port on the $edge edge"
    }
    switch $edge {
      north {set location [list [microns $found] [microns [$die yMax]]]}
      south {set location [list [microns $found] [microns [$die yMin]]]}
      east {set location [list [microns [$die xMax]] [microns $found]]}
      west {set location [list [microns [$die xMin]] [microns $found]]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr count
  }
  return [expr {$start + $direction * $count * $step}]
}

# port names of a bus or a scalar, in bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [port_bits $pattern]
    if {[llength $bits] == 0} {
      error "no port matches $pattern"
    }
    set names [concat $names $bits]
  }
  return $names
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a pin: [lrange $missing 0 9] ([llength $missing] in all)"
  }
}

proc write_report {name text} {
  set stream [open [file join $::reports $name] w]
  puts $stream $text
  close $stream
  puts $text
}

# a step that the layout tool does with a command of its own, from the hooks folder that the build names
proc tool_hook {name} {
  set hook [file join [flow_env FLOW_HOOKS] $name.tcl]
  if {![file exists $hook]} {
    error "no hook $name in [flow_env FLOW_HOOKS]"
  }
  uplevel 1 [list source $hook]
}

# x positions of a supply net's via stacks down to the M2 rails, by row
proc rail_via_columns {net_name} {
  set columns [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend columns $y $x
    }
  }
  return $columns
}

# via stacks of a net's rails between y_low and y_high
proc rail_columns_between {columns y_low y_high} {
  set xs {}
  dict for {y row} $columns {
    if {$y >= $y_low && $y <= $y_high} {
      lappend xs {*}$row
    }
  }
  return $xs
}

# distance from x to the nearest of the columns, empty if there is none
proc nearest_column {xs x} {
  set best ""
  foreach column_x $xs {
    set distance [expr {abs($column_x - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
