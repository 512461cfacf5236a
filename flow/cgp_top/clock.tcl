# the clk pin at the middle of the south edge feeds two branches, one to the top's flops and one to the four
# partitions' clock pins (times in ps)

# tree cells and targets
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew_target 25
set clock_slew_target 60
set clock_ndr_levels half
set clock_estimate_layer M5

# The partitions' clock pins get a branch of their own, and the register tree's root is held back by a chain
# of buffers, so that the top's flops see the clock first and the partitions' 30 to 80 ps after them.
# Balanced as one tree, the top's flops could not come before the partitions' (380 to 420 ps at SS).
set partition_branch_buffer BUFx16f_ASAP7_75t_L
set register_branch_delay_cell BUFx12f_ASAP7_75t_L

# The chain is sized after the tree from the estimate at SS. Cells are added one at a time while the nearest
# partition's mean lies more than the gap target after the top flops' mean, or the skew across levels is
# over its cap, and a cell that takes the latest top flop past its cap is taken out again. The stage fails
# if the count then misses the window or a cap. A cell moves the top's flops by about 16 ps, so the nearest
# partition lands 44 to 60 ps after them and the farthest about 7 ps later (12 ps once routed).
# The caps and the window stand inside the plan's limits by the estimate's error against the routed levels
# on the views of q-r12, which reached 7 ps on the gap, 11 ps on the latest top flop and 2 ps on the skew.
set register_branch_gap 60
set register_branch_window {37 75}
set register_branch_latest_cap 368
set register_branch_skew_cap 117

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

    # the new cell is the root net's one load
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set cell [$iterm getInst]
      }
    }
    set cell_net [[$cell findITerm Y] getNet]
    foreach iterm [$cell_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    estimate_parasitics -placement
    break
  }

  # the count is held to every limit by the estimate
  lassign $::register_branch_window window_low window_high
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
    -location [list [expr {($root_x + $centre_x) / 2}] [expr {($root_y + $centre_y) / 2}]] \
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
