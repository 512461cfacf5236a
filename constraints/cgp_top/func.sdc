set here [file dirname [info script]]

# periods and bounds, in ps
set clk_period 833.3
set aclk_period [expr {2 * $clk_period}]
set tck_period 20000
set crossing_bound 833.3
set reset_bound 833.3
set scan_at_pin 0
source [file join $here clocks.sdc]

# scan is off, so the reset synchronizers are in use and every clock gate
# follows its functional enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]

# partition scan inputs
# each top scan_in pin reaches one partition's scan_in pin through delay cells and nothing else, and with
# scan_en held low no partition register takes it, so setup to those pins is no path in this mode. Hold
# stays checked. The equivalence of the partition's netlist, with scan_en at 0, against the RTL proves it.
set_false_path -setup -through [get_pins {u_quadrant*/scan_in[*]}]

# scan chain links from clk into aclk
# a chain passes from clk into aclk only through a lockup latch on clk, and the aclk tree is about 250 ps shorter
# than the clk tree, so the half cycle that the latch leaves is not met at speed. With scan_en held low the
# link carries nothing, so it is bounded to one clk period instead. Hold stays checked, shift times the
# links at 5 ns, and the links from aclk into clk keep their own timing.
set scan_link_bound 833.3
set scan_lockups [get_cells -quiet scan_lockup_chain*]
if {[llength $scan_lockups] > 0} {
  set_max_delay -ignore_clock_latency $scan_link_bound -from $scan_lockups -to [get_clocks aclk]
}

source [file join $here crossings.sdc]
