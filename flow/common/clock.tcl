source [file join [file dirname [info script]] init.tcl]
source [file join $flow_root flow $block_name clock.tcl]

load_libraries
read_db [flow_env FLOW_INPUT_DB [file join $results 3_place.odb]]
bind_block
load_constraints

# Repair from the tree on works at high effort: the clock gates' enables lose about 150 ps to the gates'
# early clock, and at normal effort repair took back every buffering step on those paths (partition
# setup -46.6 ps after the tree, -19.7 ps at high effort).
tool_hook repair_effort

set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# memory clock pins off the net while the tree is built
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# the tree is built at the sources of every clock; the clock gates may be sized up with it
unset_dont_use ICG*
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_skew_target -max_slew $clock_slew_target -apply_ndr $clock_ndr_levels]

# a level may bound the span of a leaf's sinks
if {[info exists clock_leaf_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $clock_leaf_diameter
}

# Where the blocks' clock pins get a branch of their own, a buffer at the clock pin drives them, and the
# registers are left on the clock net for a tree of their own. The blocks' branch is taken off the net while
# that tree is built, so that the builder neither balances the registers to the blocks nor buffers the
# blocks' trunk again, and it still balances the branches behind the registers' clock gates.
if {[info exists partition_branch_buffer]} {
  set block_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend block_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set root_x [microns [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]]
  set root_y [microns [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]]
  insert_buffer -buffer_cell $partition_branch_buffer -load_pins $block_pins -location [list $root_x $root_y] \
    -buffer_name partition_clock_root -net_name partition_clock

  # a level may build its blocks' trunk itself
  if {[llength [info procs partition_trunk]] > 0} {
    partition_trunk $block_pins $partition_branch_buffer $root_x $root_y
  }
  detailed_placement
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] eq $partition_branch_buffer} {
      set partition_root_input $iterm
    }
  }
  $partition_root_input disconnect
}
clock_tree_synthesis {*}$tree_options

# the register tree then hangs from a buffer of its own at the clock pin, and the blocks' branch goes back
if {[info exists partition_branch_buffer]} {
  set register_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend register_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell [expr {[info exists register_root_buffer] ? $register_root_buffer : $clock_root_buffer}] \
    -load_pins $register_loads -location [list $root_x $root_y] -buffer_name register_clock_root -net_name register_clock
  set register_net [get_full_name [get_nets -of_objects [get_pins [lindex $register_loads 0]]]]
  $partition_root_input connect $clock_net
  detailed_placement
}

# a level may hold back its register branch by a chain of delay cells at the root, sized by a rule of its own
if {[llength [info procs register_branch_chain]] > 0} {
  register_branch_chain $clock_net $register_net $block_pins $root_x $root_y
  detailed_placement
}

# a clock timed together with clk gets its own chain at its root, so that its flops stay in phase with
# the register branch of clk
foreach {related_clock count} [expr {[info exists related_clock_delay_cells] ? $related_clock_delay_cells : {}}] {
  set root_net [[$block findBTerm $related_clock] getNet]
  set pin_box [[lindex [[$block findBTerm $related_clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set chain_x [microns [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]]
  set chain_y [microns [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]]
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    insert_buffer -buffer_cell $register_branch_delay_cell -load_pins $loads -location [list $chain_x $chain_y] \
      -buffer_name ${related_clock}_delay_$index -net_name ${related_clock}_delay_$index
  }
  detailed_placement
}

# Nets that the tree builder did not make are signal nets to the router, which would take them onto the
# lower layers. Each is made a clock net, and those that reach no block get the builder's wide rule.
if {[info exists partition_branch_buffer]} {
  set trunk_rule ""
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      set trunk_rule [$net getNonDefaultRule]
      break
    }
  }
  set pending [list $clock_net]
  foreach {related_clock count} [expr {[info exists related_clock_delay_cells] ? $related_clock_delay_cells : {}}] {
    lappend pending [[$block findBTerm $related_clock] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[string match clknet_* [$net getName]]} {
      continue
    }
    $net setSigType CLOCK
    set reaches_block 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set reaches_block 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$trunk_rule ne "" && !$reaches_block && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $trunk_rule
    }
  }
}

# leaf buffers of the ungated tree
set leaf_drivers {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set has_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      set has_flops 1
    } elseif {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$has_flops && $driver ne "NULL"} {
    lappend leaf_drivers $driver
  }
}
if {[dict size $macro_clock_pins] > 0 && [llength $leaf_drivers] == 0} {
  error "the tree has no ungated leaf net for the memories"
}

# each memory gets a leaf buffer of its own, fed from the net that feeds the nearest leaf buffer.
# A memory clock pin loads as much as 50 flops, so it can't simply join a leaf net.
set memory_index 0
dict for {inst pins} $macro_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set best 0
  foreach driver $leaf_drivers {
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set leaf [$nearest getInst]
  set feed [[$leaf findITerm A] getNet]
  set load_pins {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend load_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $load_pins \
    -location [list [microns $x] [microns $y]] -buffer_name memory_clock_buffer_$memory_index -net_name memory_clock_$memory_index

  # useful skew: memories whose inputs bind hang further down
  set master [[$inst getMaster] getName]
  if {[info exists clock_macro_delay_buffers] && [dict exists $clock_macro_delay_buffers $master]} {
    for {set level 1} {$level <= [dict get $clock_macro_delay_buffers $master]} {incr level} {
      insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $load_pins \
        -location [list [microns $x] [microns $y]] -buffer_name memory_clock_buffer_${memory_index}_delay$level \
        -net_name memory_clock_${memory_index}_delay$level
    }
  }
  incr memory_index
}
puts "memories hung on the register tree: $memory_index"

# Clock buffers switch in every cycle, and one at the end of a row that a macro halo cuts short draws
# its current along up to 3 um of M1 and M2 rail to a strap (1.1% VDD at 1.25 times the BIST load).
# Each buffer moves along its row to the site nearest a via stack of both rails. Buffers that share a
# stack add their currents in it, so a stack that already feeds one costs clock_buffer_rail_share more.
if {[info exists clock_buffer_rail_reach]} {
  # the memories' buffers stand at their clock pins until legalized, which can be inside the macro
  detailed_placement
  set power_columns [rail_via_columns VDD]
  set ground_columns [rail_via_columns VSS]
  set site_width [dbu 0.054]
  set reach [expr {int([dbu $clock_buffer_rail_reach] / $site_width)}]
  set share_cost [expr {[info exists clock_buffer_rail_share] ? [dbu $clock_buffer_rail_share] : 0}]
  set stack_users [dict create]
  set moved_buffers 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match memory_clock_buffer_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x_start [$box xMin]
    set y_low [expr {[$box yMin] - [dbu 0.3]}]
    set y_high [expr {[$box yMax] + [dbu 0.3]}]
    set power_xs [rail_columns_between $power_columns $y_low $y_high]
    set ground_xs [rail_columns_between $ground_columns $y_low $y_high]
    set best_x $x_start
    set best_cost ""
    set best_stacks {}
    for {set step -$reach} {$step <= $reach} {incr step} {
      set x [expr {$x_start + $step * $site_width}]
      set centre [expr {$x + [$box getDX] / 2}]
      set power [nearest_column $power_xs $centre]
      set ground [nearest_column $ground_xs $centre]
      if {$power eq "" || $ground eq ""} {
        continue
      }
      set stacks {}
      foreach column [concat [lsearch -all -inline -integer $power_xs [expr {$centre - $power}]] \
          [lsearch -all -inline -integer $power_xs [expr {$centre + $power}]] \
          [lsearch -all -inline -integer $ground_xs [expr {$centre - $ground}]] \
          [lsearch -all -inline -integer $ground_xs [expr {$centre + $ground}]]] {
        lappend stacks "$column,[$box yMin]" "$column,[$box yMax]"
      }
      set stacks [lsort -unique $stacks]
      set shared 0
      foreach stack $stacks {
        if {[dict exists $stack_users $stack]} {
          incr shared [dict get $stack_users $stack]
        }
      }
      set cost [expr {max($power, $ground) + 0.2 * abs($x - $x_start) + $share_cost * $shared}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_x $x
        set best_stacks $stacks
      }
    }
    foreach stack $best_stacks {
      dict incr stack_users $stack
    }
    if {$best_x != $x_start} {
      $inst setLocation $best_x [$box yMin]
      incr moved_buffers
    }
  }
  puts "clock buffers moved beside the rails' via stacks: $moved_buffers"
}
detailed_placement
estimate_parasitics -placement

# constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

set cts_report [file join $reports clock_tree.rpt]
report_clock_latency -digits 3 > $cts_report
report_clock_skew -digits 3 >> $cts_report
report_clock_latency -digits 3
report_clock_skew -digits 3

# setup first, then hold with the delay cells freed
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement

estimate_parasitics -placement
set timing_report [file join $reports clock_timing.rpt]
report_clock_latency -digits 3 > $timing_report
report_clock_skew -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_tns -min -digits 3 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage 4_cts
