# the clock pin sits at the middle of the east edge, so the farthest cache slice is about 290 um of tree away
# (times in ps, as in the constraints)

# tree cells and targets
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_target 50
set clock_slew_target 60
set clock_ndr_levels half
set clock_estimate_layer M5

# widest span of a leaf's sinks (um)
set clock_leaf_diameter 36

# the memories' clock pins come off the net while the tree is built and are hung on the register
# tree after it, because the tree builder would otherwise give them a macro tree of their own
set clock_macro_masters {fakeram_256x128 fakeregfile_128x64}

# the stack banks' inputs bind at SS once their setup checks are derated, while the paths that they
# launch have about 49 ps in hand after the tree, so their clock pins get one more buffer
set clock_macro_delay_buffers {fakeram_256x128 1}

# hold at both corners, with room for the few picoseconds that flat timing loses against the block alone
set hold_margin 5


# how far a clock buffer may move along its row towards the supply via stacks (um)
set clock_buffer_rail_reach 6.0
# a leaf buffer and a memory's buffer on one via stack took the partition to 0.846% VDD at 1.25 times
# the BIST load (q-r14, against its 0.75% share)
set clock_buffer_rail_share 3.0
