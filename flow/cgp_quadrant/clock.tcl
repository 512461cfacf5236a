# the clock pin sits at the middle of the east edge, so the farthest cache slice is about 290 um of tree away;
# the top brings the clock to this pin about 150 ps after its own clk pin, which leaves the flops here
# a window of 230 to 290 ps (times in ps, as in the constraints)
set clock_latency_min 230
set clock_latency_max 290
set clock_skew_max 60

# tree cells and targets
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_target 50
set clock_slew_target 60
set clock_ndr_levels half
set clock_estimate_layer M5

# the memories' clock pins come off the net while the tree is built and are hung on the register
# tree after it, because the tree builder would otherwise give them a macro tree of their own
set clock_macro_masters {fakeram_256x128 fakeregfile_128x64}

# hold at both corners, with room for the few picoseconds that flat timing loses against the block alone
set hold_margin 5

# the partition has no trunk of its own beyond the tree
set clock_partition_masters {}
