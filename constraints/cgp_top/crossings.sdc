# tck crossings
# tck has no phase relation to clk. Every crossing is a request and acknowledge
# handshake through cgp_sync, with the status word held while tck copies it, so
# each path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# reset pins
# the resets are asserted asynchronously and reach only synchronizers (rst_n
# also the bridge's plain two-stage one), except in shift and capture, where
# test_mode passes them on and the tester moves them only while the clocks are
# stopped. Each is bounded, without hold.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n aresetn trst_n}]

# the bridge gates its AXI4-Lite ready and valid outputs with its aclk reset, so
# that they fall with aresetn. The master takes that fall as asynchronous, and
# the path through is bounded to one aclk period.
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn] -to [get_ports -filter "direction == output" s_axil_*]
