# one tree from the clk pin at the middle of the south edge reaches the top's flops and the four partitions'
# clock pins, which it takes as sinks with the partition's own tree behind them (times in ps)

# tree cells and targets
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_target 50
set clock_slew_target 60
set clock_ndr_levels half
set clock_estimate_layer M5

# the lookup banks come off the clock net while the tree is built and are hung on the register tree after it
set clock_macro_masters {fakeram_256x64}

# hold at both corners, with room for the few picoseconds that flat timing loses against the block alone
set hold_margin 5
