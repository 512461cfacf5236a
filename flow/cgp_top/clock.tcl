# settings of the clock tree stage, which runs on the placed database after the scan chains are stitched

# a double-width M7 trunk runs north from the clk pin on the spine's centre line and branches at the die
# centre to the four partitions' clock pins, which it reaches about 150 ps after the pin; the top's own
# flops, at both ends of the spine, take the clock 330 to 380 ps after the pin
set clock_trunk_layers {M7}
set partition_clock_latency 0.150
set clock_latency_min 0.330
set clock_latency_max 0.380
set clock_skew_max 0.060

# the lookup banks come off the clock net while the tree is built and are hung on the register tree after it
set clock_macro_masters {fakeram_256x64}
