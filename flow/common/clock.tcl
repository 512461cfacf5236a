source [file join [file dirname [info script]] init.tcl]
source [file join $flow_root flow $block_name clock.tcl]

load_libraries
read_db [flow_env FLOW_INPUT_DB [file join $results 3_place.odb]]
bind_block
load_constraints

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

# partitions off the net as well, for a trunk of their own
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_partition_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq $clock_net} {
    $iterm disconnect
    lappend partition_clock_pins $iterm
  }
}

# trunk: a buffer beside the clk pin and a repeater halfway drive a wire to the die centre, where one buffer
# starts the register tree and one for each partition drives its clock pin, so that both levels share the
# trunk's delay
set tree_nets {}
if {[llength $partition_clock_pins] > 0} {
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set die [$block getDieArea]
  set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  if {$pin_y > $centre_y} {
    set root_y [expr {$pin_y - $clock_trunk_inset}]
  } else {
    set root_y [expr {$pin_y + $clock_trunk_inset}]
  }
  set branch_x [expr {$centre_x - $clock_trunk_offset}]

  set root [insert_buffer -buffer_cell $clock_trunk_buffer -net [$clock_net getName] \
    -location [list $pin_x $root_y] -buffer_name clock_trunk_root -net_name clock_trunk]
  set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
  set repeater [insert_buffer -buffer_cell $clock_trunk_buffer -net [$root_net getName] \
    -location [list $pin_x [expr {($root_y + $centre_y) / 2}]] -buffer_name clock_trunk_repeater -net_name clock_trunk]
  set trunk_net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  set centre [insert_buffer -buffer_cell $clock_trunk_buffer -net [$trunk_net getName] \
    -location [list $branch_x $centre_y] -buffer_name clock_centre -net_name clock_centre]
  set centre_net [[[$block findInst [get_full_name $centre]] findITerm Y] getNet]
  set trunk_cells [list [get_full_name $root] [get_full_name $repeater] [get_full_name $centre]]
  set trunk_nets [list $root_net $trunk_net]
  foreach iterm $partition_clock_pins {
    $iterm connect $trunk_net
    set name [[$iterm getInst] getName]
    set branch [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [list $name/clk] \
      -location [list $branch_x $centre_y] -buffer_name ${name}_clock -net_name ${name}_clock]
    lappend trunk_cells [get_full_name $branch]
    lappend trunk_nets [[[$block findInst [get_full_name $branch]] findITerm Y] getNet]
  }

  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
  }
  set_dont_touch $trunk_cells

  # the tree is built below the centre buffer and at the sources of the other clocks
  lappend tree_nets [$centre_net getName]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port_net [[$block findBTerm [get_full_name $source]] getNet]
      if {$port_net ne $clock_net} {
        lappend tree_nets [$port_net getName]
      }
    }
  }
}

# the clock gates may be sized up with the tree
unset_dont_use ICG*
if {[llength $tree_nets] > 0} {
  set tree_options [list -clk_nets $tree_nets]
} else {
  set tree_options {}
}
clock_tree_synthesis {*}$tree_options -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_skew_target -max_slew $clock_slew_target -apply_ndr $clock_ndr_levels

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
  incr memory_index
}
puts "memories hung on the register tree: $memory_index"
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
