# the clk pin at the middle of the south edge feeds two branches, one to the top's flops and one to the four
# partitions' clock pins (times in ps)

# tree cells and targets
set clock_root_buffer BUFx16f_ASAP7_75t_L
# BUFx12 is left out: in run t-r19 the builder set one at the top of the tree, driving twelve loads over
# 170 um (71 fF estimated, 96 fF on the global routes), and its slow edge made the control's branch about
# 50 ps late at FF, which cost 7,000 ps of hold misses between aclk and clk and a 33 ps setup miss
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_target 25
set clock_slew_target 60
set clock_ndr_levels half
set clock_estimate_layer M5

# widest span of a leaf's sinks (um); unbounded, the leaves behind the clock gates spread the top's flops
# over 46.8 ps at SS (t-i3), and at 36 um over 24 to 25 ps
set clock_leaf_diameter 36

# The partitions' clock pins get a branch of their own, and the register tree's root is held back by a chain
# of buffers, so that the top's flops see the clock first and the partitions' 30 to 80 ps after them.
# Balanced as one tree, the top's flops could not come before the partitions' (380 to 420 ps at SS).
# The trunk's buffers are SLVT, which brings the partitions about 24 ps earlier, so that the register branch
# needs one delay cell or none and the top's latest flops keep their room under 380 ps (runs t-m2, t-m3).
set partition_branch_buffer BUFx16f_ASAP7_75t_SL
set register_branch_delay_cell BUFx12f_ASAP7_75t_L

# the register tree's own root buffer at the clock pin, in SLVT to spare the chain a few picoseconds
set register_root_buffer BUFx16f_ASAP7_75t_SL

# The chain is sized after the tree from the estimate at SS. Cells are added one at a time while the nearest
# partition's mean lies more than the gap target after the top flops' mean, or the skew across levels is
# over its cap, and a cell that takes the latest top flop past its cap is taken out again. A cell moves the
# top's flops by about 16 ps, so the last cell's size and threshold voltage are chosen as well, and the stage
# fails if no choice meets the window and the caps.
# The caps and the window stand inside the plan's 380 ps, 30 to 80 ps and 120 ps by the estimate's error
# against the routed levels. Over the gated tree of runs t-i4, t-i7 and t-i8 the routed latest top flop came
# 13 to 16 ps after the estimate, and the farthest partition's gap within 1 ps of it.
set register_branch_gap 62
set register_branch_window {40 78}
set register_branch_latest_cap 366
set register_branch_skew_cap 115
set register_branch_trim_cells {}
foreach vt {L SL} {
  foreach size {2 3 4f 6f 8 10 12f 16f 24} {
    lappend register_branch_trim_cells BUFx${size}_ASAP7_75t_$vt
  }
}

proc register_branch_chain {clock_net register_net block_pins root_x root_y} {
  # The trunk to the partitions is made a clock net only after the chain, and as a signal net it would be
  # priced on the lower layers, about 75 ps late at the pins. Its nets are marked here already.
  foreach pin_name $block_pins {
    lassign [split $pin_name /] inst_name port_name
    set net [[[$::block findInst $inst_name] findITerm $port_name] getNet]
    while {$net ne $clock_net && [$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # partition insertion by slew on its pin
  set figures_file [flow_env FLOW_BLOCK_CLOCK_FIGURES]
  set stream [open $figures_file]
  set rows {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew earliest mean latest]} {
      lappend rows [list $slew $earliest $mean $latest]
    }
  }
  close $stream
  if {[llength $rows] == 0} {
    error "no insertion figures in $figures_file"
  }
  set rows [lsort -real -index 0 $rows]

  set report [open [file join $::reports register_branch.rpt] w]
  puts $report "partition insertion at SS from $figures_file, in ps"
  puts $report [format "%-16s %8s %8s %9s %9s %9s %9s %9s" pin arrival slew earliest mean latest flop_mean flop_last]
  set partitions {}
  foreach pin_name [lsort $block_pins] {
    set pin [get_pins $pin_name]
    set arrival [slow_clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set insertion [lmap column {1 2 3} {insertion_at_slew $rows $slew $column}]
    set partition [list [expr {$arrival + [lindex $insertion 1]}] [expr {$arrival + [lindex $insertion 2]}]]
    lappend partitions $partition
    puts $report [format "%-16s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $pin_name $arrival $slew {*}$insertion {*}$partition]
  }

  set flop_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend flop_pins $pin
    }
  }
  puts $report ""
  puts $report [format "%d top flops on clk, gap target %.0f ps, window %.0f to %.0f ps, latest top flop cap %.0f ps, skew cap %.0f ps" \
    [llength $flop_pins] $::register_branch_gap {*}$::register_branch_window $::register_branch_latest_cap \
    $::register_branch_skew_cap]
  set header [format "%5s %9s %9s %9s %9s %9s %9s %9s" cells top_first top_mean top_last near_gap far_gap part_last skew]
  puts $report $header
  puts $header

  set root_net [$::block findNet $register_net]
  set count 0
  set figures [register_branch_figures $flop_pins $partitions]
  while 1 {
    set line [format "%5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $count {*}[dict values $figures]]
    puts $report $line
    puts $line
    if {[dict get $figures near_gap] <= $::register_branch_gap && [dict get $figures skew] <= $::register_branch_skew_cap} {
      break
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    insert_buffer -buffer_cell $::register_branch_delay_cell -load_pins $loads -location [list $root_x $root_y] \
      -buffer_name register_clock_delay_$count -net_name register_clock_delay_$count
    estimate_parasitics -placement
    set next [register_branch_figures $flop_pins $partitions]
    if {[dict get $next top_latest] <= $::register_branch_latest_cap} {
      incr count
      set figures $next
      continue
    }
    set line [format "%5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  over the cap, taken out" [expr {$count + 1}] \
      {*}[dict values $next]]
    puts $report $line
    puts $line

    register_branch_remove_root_load $root_net
    estimate_parasitics -placement
    break
  }

  # A cell moves the top's flops by about 16 ps, and with the clock gates' deeper tree that step is wider
  # than the room the window and the caps leave. The last cell's size is therefore chosen too: each
  # buffer size in turn stands in for the last cell and is put after it as one more cell, and of the choices
  # that meet every limit the one with the most room to the nearest limit is kept.
  lassign $::register_branch_window window_low window_high
  set choices {}
  foreach master_name $::register_branch_trim_cells {
    set master [$::db findMaster $master_name]
    if {$count > 0} {
      set last [register_branch_root_load $root_net]
      set kept [[$last getMaster] getName]
      $last swapMaster $master
      estimate_parasitics -placement
      lappend choices [list swap $master_name [register_branch_figures $flop_pins $partitions]]
      $last swapMaster [$::db findMaster $kept]
    }
    set loads [lmap iterm [$root_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $master_name -load_pins $loads -location [list $root_x $root_y] \
      -buffer_name register_clock_trim -net_name register_clock_trim
    estimate_parasitics -placement
    lappend choices [list add $master_name [register_branch_figures $flop_pins $partitions]]
    register_branch_remove_root_load $root_net
  }
  set best ""
  foreach choice $choices {
    lassign $choice how master_name trial
    set line [format "%5s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  last cell %s %s" [expr {$how eq "add" ? $count + 1 : $count}] \
      {*}[dict values $trial] $how $master_name]
    puts $report $line
    puts $line
    if {[dict get $trial near_gap] < $window_low || [dict get $trial far_gap] > $window_high
        || [dict get $trial top_latest] > $::register_branch_latest_cap || [dict get $trial skew] > $::register_branch_skew_cap} {
      continue
    }
    set room [expr {min($::register_branch_latest_cap - [dict get $trial top_latest], \
      $window_high - [dict get $trial far_gap], [dict get $trial near_gap] - $window_low, \
      $::register_branch_skew_cap - [dict get $trial skew])}]
    if {$best eq "" || $room > [lindex $best 0]} {
      set best [list $room $how $master_name $trial]
    }
  }
  if {$best ne ""} {
    lassign $best distance how master_name figures
    if {$how eq "swap"} {
      [register_branch_root_load $root_net] swapMaster [$::db findMaster $master_name]
    } else {
      set loads [lmap iterm [$root_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $master_name -load_pins $loads -location [list $root_x $root_y] \
        -buffer_name register_clock_delay_$count -net_name register_clock_delay_$count
      incr count
    }
    estimate_parasitics -placement
    set figures [register_branch_figures $flop_pins $partitions]
    puts $report "last cell: $how $master_name"
  }

  # the count is held to every limit by the estimate
  set misses {}
  if {[dict get $figures near_gap] < $window_low || [dict get $figures far_gap] > $window_high} {
    lappend misses [format "partition means %.1f to %.1f ps after the top's, window %.0f to %.0f ps" \
      [dict get $figures near_gap] [dict get $figures far_gap] $window_low $window_high]
  }
  if {[dict get $figures top_latest] > $::register_branch_latest_cap} {
    lappend misses [format "latest top flop at %.1f ps, cap %.0f ps" [dict get $figures top_latest] \
      $::register_branch_latest_cap]
  }
  if {[dict get $figures skew] > $::register_branch_skew_cap} {
    lappend misses [format "skew across levels %.1f ps, cap %.0f ps" [dict get $figures skew] $::register_branch_skew_cap]
  }
  set line "register branch delay cells: $count"
  if {[llength $misses] > 0} {
    append line ", missing the limits with [join $misses {, and }]"
  }
  puts $report $line
  close $report
  puts $line
  if {[llength $misses] > 0} {
    error "no count of register branch delay cells meets the limits at SS"
  }
}

# the cell nearest the root, which is the root net's one load
proc register_branch_root_load {root_net} {
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return [$iterm getInst]
    }
  }
  error "the register branch's root net has no load"
}

# that cell taken out again, its loads back on the root net
proc register_branch_remove_root_load {root_net} {
  set cell [register_branch_root_load $root_net]
  set cell_net [[$cell findITerm Y] getNet]
  foreach iterm [$cell_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $cell_net
}

# top flops' earliest, mean and latest arrival at SS, and their gaps to the partitions' flops
proc register_branch_figures {flop_pins partitions} {
  set arrivals [lmap pin $flop_pins {slow_clock_arrival $pin}]
  set top_earliest [tcl::mathfunc::min {*}$arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set means [lmap partition $partitions {lindex $partition 0}]
  set partition_latest [tcl::mathfunc::max {*}[lmap partition $partitions {lindex $partition 1}]]
  return [dict create top_earliest $top_earliest top_mean $top_mean top_latest [tcl::mathfunc::max {*}$arrivals] \
    near_gap [expr {[tcl::mathfunc::min {*}$means] - $top_mean}] \
    far_gap [expr {[tcl::mathfunc::max {*}$means] - $top_mean}] \
    partition_latest $partition_latest skew [expr {$partition_latest - $top_earliest}]]
}

# midway between the early and late rising arrival of clk at SS
proc slow_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at SS at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# one column of the insertion rows at a slew, linear between rows and held beyond the last
proc insertion_at_slew {rows slew column} {
  set below [lindex $rows 0]
  foreach row $rows {
    if {[lindex $row 0] >= $slew} {
      if {[lindex $row 0] == [lindex $below 0]} {
        return [lindex $row $column]
      }
      set share [expr {($slew - [lindex $below 0]) / double([lindex $row 0] - [lindex $below 0])}]
      return [expr {[lindex $below $column] + $share * ([lindex $row $column] - [lindex $below $column])}]
    }
    set below $row
  }
  return [lindex $below $column]
}

# aclk is timed with clk as one pair, and its small tree would otherwise reach its flops about 170 ps before
# the register branch of clk, which the bridge's paths between the two pay for in hold cells
set related_clock_delay_cells {aclk 10}

# The partitions' clock pins face the spine at a quarter and three quarters of the die's height. Their trunk
# runs up the spine to the middle and splits there into a south and a north pair, so that every pin sees the
# same wire and the same buffers; the tree builder's own balancing of the four left the pairs 18 ps apart.
# The repeater stands off the spine's middle column, which the branch from the centre down to the south pair
# takes, so that the two don't share tracks (um).
set partition_repeater_offset 12

proc partition_trunk {pins cell root_x root_y} {
  set placed {}
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    lassign [[[$::block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    lappend placed [list $pin [microns $x] [microns $y]]
  }
  set placed [lsort -real -index 2 $placed]
  set taps {}
  foreach pair [list [lrange $placed 0 1] [lrange $placed 2 3]] side {south north} {
    set tap_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
    set tap_y [expr {([lindex $pair 0 2] + [lindex $pair 1 2]) / 2}]
    set pair_pins [lmap item $pair {lindex $item 0}]
    insert_buffer -buffer_cell $cell -load_pins $pair_pins -location [list $tap_x $tap_y] \
      -buffer_name partition_clock_$side -net_name partition_clock_$side
    lappend taps [list [driver_pin [lindex $pair_pins 0]] $tap_x $tap_y]
  }
  set centre_x [expr {([lindex $taps 0 1] + [lindex $taps 1 1]) / 2}]
  set centre_y [expr {([lindex $taps 0 2] + [lindex $taps 1 2]) / 2}]
  insert_buffer -buffer_cell $cell -load_pins [lmap tap $taps {lindex $tap 0}] -location [list $centre_x $centre_y] \
    -buffer_name partition_clock_centre -net_name partition_clock_centre
  set centre_input [driver_pin [lindex $taps 0 0]]
  insert_buffer -buffer_cell $cell -load_pins [list $centre_input] \
    -location [list [expr {($root_x + $centre_x) / 2 + $::partition_repeater_offset}] [expr {($root_y + $centre_y) / 2}]] \
    -buffer_name partition_clock_repeater -net_name partition_clock_repeater
}

# input pin of the cell that drives a pin's net
proc driver_pin {pin} {
  lassign [split $pin /] inst_name pin_name
  set driver [[[[$::block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
  return "[[$driver getInst] getName]/A"
}

# the lookup banks come off the clock net while the tree is built and are hung on the register tree after it
set clock_macro_masters {fakeram_256x64}

# hold at both corners, with room for the few picoseconds that flat timing loses against the block alone
set hold_margin 5
