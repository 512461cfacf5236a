# settings of the clock tree stage, which runs on the placed database after the scan chains are stitched

# the trunk leaves the clock pin at the middle of the east edge on double-width M5 and M6 and fans out
# to the cache slices beside the stack banks; the top brings the clock to this pin about 150 ps after
# its own clk pin, so the flops' window below is the plan's 380 to 440 ps less that share
set clock_trunk_layers {M5 M6}
set clock_latency_min 0.230
set clock_latency_max 0.290
set clock_skew_max 0.060

# the memories' clock pins come off the net while the tree is built and are hung on the register
# tree after it, because the tree builder would otherwise give them a macro tree of their own
set clock_macro_masters {fakeram_256x128 fakeregfile_128x64}
