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

# the tree is built at the sources of every clock. A partition is a sink whose own tree the builder
# takes from the clock tree path of its timing view, so its clock pin is reached early enough that its
# flops and the top's see the clock together. The clock gates may be sized up with the tree.
unset_dont_use ICG*
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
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
