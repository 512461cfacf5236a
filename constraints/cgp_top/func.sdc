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
source [file join $here crossings.sdc]
