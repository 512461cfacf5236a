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

# while shifting, the top's delay chain holds scan_en back to at least 50 ps past the partition's mean clock
# arrival at every corner (about 55 ps at FF, more at SS), which flat timing of both levels checks
set_input_delay {*}$outside -min 50 [get_ports scan_en]
