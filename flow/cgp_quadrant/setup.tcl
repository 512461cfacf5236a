set design_name cgp_quadrant

# outline
set utilization 0.63
set aspect_ratio 1.08
set core_margin 2.16
# the core that 63% gave at the RTL freeze (57,386 cells), kept for every later netlist
set core_size {186.624 203.040}

# placement grid for macros and blocks: rows and the M4 pin tracks meet every 2.16 um,
# sites and the M5 tracks every 0.432 um
set macro_x_step 0.432
set macro_y_step 2.16
set macro_halo 1.08

# macro arrangement
set stack_channel 19.008
set record_pair_channel 8.64
set record_row_gap 2.16
set record_west_share 0.5
set record_track_shift -0.270
set min_logic_channel 8.0

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layer M6
set power_only_layers {}

# pins
set pin_edge east
set pin_layers {M4}
set pin_step 0.288
set pin_group_gap 2.0
set pin_end_margin 4.0

# power grid. M5 straps of each rail every 2.16 um over the whole core cost the partition 20 to 40 ps of
# setup through the detours of the Q1 paths, so the grid keeps 4.32 um and the record bank channel gets more.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set record_strap_pitch 2.16
set record_strap_offset 0.4

# taps and placement
set tap_distance 25
set place_density 0.65

# scan
set scan_chains 16
# flops with an asynchronous clear belong to the reset synchronizers, which stay off the chains
set scan_exclude_masters {DFFASRHQN*}
set scan_exclude {}

# the top reads this block through an abstract written with each saved layout
set abstract_view 1

# the top holds scan_en back by the clock's insertion, so the partition needs no delay of its own
set scan_enable_delay_master HB4xp67_ASAP7_75t_L
set scan_enable_delay_cells 0
set scan_input_delay_cells 0
