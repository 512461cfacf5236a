set design_name cgp_top

# outline: partitions in two columns either side of the spine. The lookup column takes 17 um of the spine's
# width over 345 um of its height, and at 50 um the top's logic beside it left global routing 48% over
# the tracks there, so the spine is 70 um wide.
set spine_width 70.0
set column_channel 10.0
set core_margin 2.16

set macro_x_step 0.432
set macro_y_step 2.16
set macro_halo 1.08

# lookup banks in one column on the spine, centred on the die
set lookup_min_gap 1.0

# layers: signals up to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_only_layers {M8 M9}
set supply_pin_layer M9

# pins
set trace_pin_layers {M5 M7}
set north_pin_layers {M5 M7}
set min_pin_step 0.06
set pin_group_gap 0.5
set clock_pin_gap 1.0

# power grid. M5 straps every 2.16 um of each rail keep the rails' reach to the clock buffers short,
# M7 every 5.4 um feeds the partitions' M6 pins, and M8 and M9 carry the supply alone, at their widest,
# on a pitch that divides the bump pitch.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set mesh_strap_width 2.0
set mesh_strap_pitch 6.25
set bump_pitch 50.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# taps and placement
set tap_distance 25
set place_density 0.65

# scan: the TAP's own flops stay out of the chains, and each chain walks the flops of one clock gate together
set scan_chains 64
set scan_gate_groups 1
# flops with an asynchronous clear belong to the reset synchronizers, which stay off the chains
set scan_exclude_masters {DFFASRHQN*}
set scan_exclude {*u_tap*}

# scan_en is timed at its pin while shifting, so it reaches the registers of both levels ahead of the
# clock's insertion (240 to 310 ps at FF); ten HB4 cells delay it by about 300 ps at FF and 800 ps at SS,
# within the 3 ns that its setup leaves in the 5 ns shift cycle
set scan_enable_delay_master HB4xp67_ASAP7_75t_L
set scan_enable_delay_cells 10

# scan_in is held back the same way, by five cells (about 150 ps at FF and 420 ps at SS), so that the
# partitions need little hold delay behind their scan_in pins
set scan_input_delay_cells 5
