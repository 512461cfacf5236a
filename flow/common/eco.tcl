source [file join [file dirname [info script]] init.tcl]

set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
read_spef [file join $results 5_route.spef]
source [file join $flow_root flow $block_name clock.tcl]
source [file join $flow_root flow $block_name route.tcl]
source [file join $flow_root flow $block_name eco.tcl]

# cells as routed, so that the changed ones can be found afterwards
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Clock sinks that see more than clock_sink_slew_limit at the flow's corner get a buffer of their own, of the
# net's driver, placed among them, since such sinks lie far from the rest of their leaf. The sign-off judges
# clock pins at TT against 60 ps, and two flops 10 um from their leaf buffer in q-r11 read 70.0 ps at SS and
# 60.2 ps at TT.
if {[info exists clock_sink_slew_limit]} {
  set far_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_sink_slew_limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] ref_name] in $clock_buffers} {
      dict lappend far_sinks [get_full_name $driver] $pin
    }
  }
  set repeaters 0
  dict for {driver pins} $far_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [microns [lindex $location 0]] / [llength $pins]}]
      set y [expr {$y + [microns [lindex $location 1]] / [llength $pins]}]
    }
    set master [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
    insert_buffer -buffer_cell $master -load_pins [lmap pin $pins {get_full_name $pin}] -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater
    incr repeaters
    puts "clock repeater for [llength $pins] sinks of $driver at $x $y"
  }
  puts "clock repeaters for far sinks: $repeaters"
}

# the last setup and hold misses are repaired by sizing, so the routes around them stay as they are
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap" -max_passes 50
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin

set_dont_use $dont_use_cells

# The level's constraints hold scan_en low, which leaves the scan links untimed. With the enable free they
# are timed as well, and a link between two branches of the tree whose hold is short gets a delay cell at
# its scan input or lockup latch. Repair over every end with the enable free would also pad the functional
# paths against budgets that the level's own mode never sets.
set hold_fix_master HB1xp67_ASAP7_75t_L
if {[info exists scan_link_hold] && $scan_link_hold} {
  unset_case_analysis [get_ports scan_en]
  set scan_link_ends [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup*/D]]
  set scan_link_fixes 0
  for {set round 0} {$round < 4} {incr round} {
    with_output_to_variable text {report_checks -path_delay min -to $scan_link_ends -format end \
      -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1}
    set ends [regexp -all -inline -line {^(\S+/(?:SI|D)) \(} $text]
    if {[llength $ends] == 0} {
      break
    }
    foreach {line pin} $ends {
      insert_buffer -buffer_cell $hold_fix_master -load_pins [list $pin] -buffer_name scan_link_hold -net_name scan_link_hold
      incr scan_link_fixes
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "delay cells put at scan link ends: $scan_link_fixes"
}

# hold repair can leave a few ends whose paths it will not lengthen; each gets a delay cell at its pin
set hold_fixes 0
for {set round 0} {$round < 4} {incr round} {
  with_output_to_variable text {report_checks -path_delay min -format end -slack_max 0 -group_path_count 100 -endpoint_path_count 1}
  set ends [regexp -all -inline -line {^(\S+/\S+) \(} $text]
  if {[llength $ends] == 0} {
    break
  }
  foreach {line pin} $ends {
    insert_buffer -buffer_cell $hold_fix_master -load_pins [list $pin] -buffer_name hold_fix -net_name hold_fix
    incr hold_fixes
  }
}
puts "delay cells put at hold ends: $hold_fixes"
repair_timing -setup -sequence "sizeup,swap" -max_passes 50

# unchanged cells stay where they are while the new and resized ones are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# nets at the changed cells lose their wires and are routed again
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
set drc_report [file join $reports eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}

# markers that the router's passes leave are mended where they lie
if {$violations > 0} {
  tool_hook mend_markers
}
save_stage 5b_eco

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 5b_eco.spef]
read_spef [file join $results 5b_eco.spef]
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
write_report eco_summary.rpt [format "cells changed %d, nets rerouted %d\nrouter violations %d\nsetup WNS %s ps, hold WNS %s ps" \
  [llength $changed] $touched $violations [lindex $setup end] [lindex $hold end]]
