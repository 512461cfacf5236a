set here [file dirname [info script]]

# periods and bounds, in ps
set clk_period 833.3
set aclk_period [expr {2 * $clk_period}]
set tck_period 20000
set crossing_bound 833.3
set reset_bound 833.3
set scan_at_pin 0
source [file join $here clocks.sdc]

# memory BIST runs with scan off, as in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the march engine's select register holds the lookup banks on their test port
# for the whole run, so their functional inputs are timed in func alone. The
# register keeps only QN once mapped, which then stands at 0.
foreach register [all_registers -cells] {
  if {[string match *bist_select* [get_full_name $register]]} {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
    }
  }
}

source [file join $here ports.sdc]

# scan_en is held low, so every scan flop takes its D input and no chain reaches register state.
# Setup into the scan inputs of the flops and of the partitions is therefore no path in this mode, while their hold checks stay, because
# shifting needs scan_in delayed by the clock's insertion, and chain links between clk and aclk flops
# or from a lockup latch have only part of an at-speed cycle. The equivalence of the netlist with
# scan_en at 0 against the RTL, which has no chains, proves it. The netlist has scan flops only after
# the swap in the layout flow.
set scan_inputs [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet {u_quadrant*/scan_in[*]}]]
if {[llength $scan_inputs] > 0} {
  set_false_path -setup -to $scan_inputs
}
source [file join $here crossings.sdc]
