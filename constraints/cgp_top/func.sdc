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

# scan_en is held low, so every scan flop takes its D input and scan_in reaches no register state.
# Setup from scan_in is therefore no path in this mode, while its hold check stays, because shifting
# needs scan_in delayed by the clock's insertion and that delay cannot also meet an at-speed setup.
# The equivalence of the netlist with scan_en at 0 against the RTL, where scan_in drives nothing, proves it.
set_false_path -setup -from [get_ports {scan_in[*]}]
source [file join $here crossings.sdc]
