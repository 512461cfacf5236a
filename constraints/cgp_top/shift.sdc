set here [file dirname [info script]]

# periods and bounds, in ps
set clk_period 5000
set aclk_period 5000
set tck_period 20000
set crossing_bound 833.3
set reset_bound 2000
set scan_at_pin 1
source [file join $here clocks.sdc]

# test_mode bypasses the reset synchronizers while the chains shift, and
# scan_en is timed as a port
set_case_analysis 1 [get_ports test_mode]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
