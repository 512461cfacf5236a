# routing goes on from a global route that misses setup by no more than this (ps)
set route_setup_limit 25

# detailed routing passes
set route_iterations 64

# edits of the top's own, made once, in the route stage ahead of global routing. The common routing
# script has set its congestion settings by then; the ECO stage, which reads this file for the settings
# above, has not.
if {[info exists route_congestion_iterations]} {
  # every input that meets logic gets a buffer at its pin. The port buffering after placement leaves some
  # out (trace0_valid, trace1_data[122], trace1_data[143] and trace3_valid in run t-signoff-r8), and
  # test_mode, which is under case analysis. An input whose one load is a buffer or a delay cell (hold
  # repair's, or the scan inputs' delay chains) has one already, and the clock inputs go to their trees.
  # Every port buffer is kept through the repairs that follow: repair on the global routes removed a
  # timing repair buffer that stood alone at trace3_data[111] (run t-r10).
  set clock_ports {clk aclk tck}
  set leftover_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && ([string match {BUF*} [$load_master getName]] || [string match {HB*} [$load_master getName]])} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
    set cell [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name port_input_buffer -net_name port_input_net]
    set_dont_touch [get_cells [get_full_name $cell]]
    incr leftover_buffers
  }
  puts "input port buffers added: $leftover_buffers"

  # nets under case analysis (test_mode's, into the reset bypasses and the partitions) are repaired too,
  # which the common repair leaves as they are, with 10% of the slew limit in hand, since the extracted
  # slew at SS came out 23 ps over the 320 ps limit behind test_mode in run t-signoff-r8
  tool_hook case_net_repair
  detailed_placement
  check_placement
}
