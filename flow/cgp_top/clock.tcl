# a buffer beside the clk pin drives a double-width M7 trunk north along the spine's centre line to the die
# centre, where one buffer starts the register tree and another branches to the four partitions' clock pins.
# The partitions' flops see the clock 380 to 440 ps after the pin and the top's own flops 330 to 380 ps
# after it (times in ps, as in the constraints).
set clock_latency_min 330
set clock_latency_max 380
set clock_skew_max 60
set clock_partition_masters {cgp_quadrant}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_layers M6-M7
set clock_trunk_inset 3.0

# the lookup column stands on the die centre, so the centre buffers go beside it
set clock_trunk_offset 12.0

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
