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
