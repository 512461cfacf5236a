set here [file dirname [info script]]
set clk_period 833.3
source [file join $here clocks.sdc]

# memory BIST runs with scan off, as in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the march engine's select register holds the stack and record banks on their
# test ports for the whole run, so their functional inputs are timed in func
# alone. The register keeps only QN once mapped, which then stands at 0.
foreach register [all_registers -cells] {
  if {[string match *bist_select* [get_full_name $register]]} {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
    }
  }
}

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
