set here [file dirname [info script]]
set clk_period 5000
source [file join $here clocks.sdc]

# shift, with scan_en timed as a port
set_case_analysis 1 [get_ports test_mode]

# the partition's views are written with port_drivers set to 0, since a driver
# on the clock port would enter every arc of the view
if {![info exists port_drivers] || $port_drivers} {
  source [file join $here drive.sdc]
}
source [file join $here ports.sdc]

# while shifting, scan_en comes from the tester at the top's pin, through the top's delay chain and its route
# across the die, so it is budgeted from that arrival, and flat timing of both levels checks the sum
set_input_delay {*}$outside -max $scan_en_shift_max [get_ports scan_en]
set_input_delay {*}$outside -min $scan_en_shift_min [get_ports scan_en]
