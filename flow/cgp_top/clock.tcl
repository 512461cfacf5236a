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
set register_branch_delay_cells 2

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
