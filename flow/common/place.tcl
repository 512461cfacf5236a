source [file join [file dirname [info script]] init.tcl]

read_stage 2_scan

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# a buffer on every port that switches, so that each port sees one known cell. Both direction flags are
# given, since without them ports whose outside the constraints describe may be left unbuffered.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# the port buffers are kept through every later repair, which would otherwise remove some as it unbuffers
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept: $port_buffers"

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
detailed_placement
check_placement

# timing at the slow corner, ideal clocks until the tree is built
estimate_parasitics -placement
set timing_report [file join $reports place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 3_place
