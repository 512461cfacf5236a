set here [file dirname [info script]]
set clk_period 833.3
source [file join $here clocks.sdc]

# at-speed capture, with scan_en held low by the tester for the capture pulses
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the partition's views are written with port_drivers set to 0, since a driver
# on the clock port would enter every arc of the view
if {![info exists port_drivers] || $port_drivers} {
  source [file join $here drive.sdc]
}
source [file join $here ports.sdc]

# scan_en is held low, so every scan flop takes its D input and no chain reaches register state.
# Setup into the scan inputs is therefore no path in this mode, while their hold checks stay, because
# shifting needs scan_in delayed by the clock's insertion, and chain links between clk and aclk flops
# or from a lockup latch have only part of an at-speed cycle. The equivalence of the netlist with
# scan_en at 0 against the RTL, which has no chains, proves it. The netlist has scan flops only after
# the swap in the layout flow.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs] > 0} {
  set_false_path -setup -to $scan_inputs
}
