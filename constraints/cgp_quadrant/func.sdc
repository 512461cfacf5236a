set here [file dirname [info script]]
set clk_period 833.3
source [file join $here clocks.sdc]

# scan is off, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the partition's views are written with port_drivers set to 0, since a driver
# on the clock port would enter every arc of the view
if {![info exists port_drivers] || $port_drivers} {
  source [file join $here drive.sdc]
}
source [file join $here ports.sdc]

# scan inputs
# each scan_in pin reaches only the SI pin of its chain's first flop, and with scan_en held low that flop
# takes its D input, so setup from scan_in is no path in this mode. Hold stays checked. The equivalence of
# the netlist, with scan_en at 0, against the RTL, which has no chains, proves it.
set_false_path -setup -from [get_ports {scan_in[*]}]
