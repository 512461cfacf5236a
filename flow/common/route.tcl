source [file join [file dirname [info script]] init.tcl]
source [file join $flow_root flow $block_name clock.tcl]

# the port budgets count from the built tree from here on
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer

# routing settings, the same at both levels, and each level's own
set route_layer_adjustment 0.15
set route_congestion_iterations 100
source [file join $flow_root flow $block_name route.tcl]
set route_time_limit 3600

set summary {}
proc timing_value {command side} {
  with_output_to_variable text {$command $side -digits 3}
  return [lindex $text end]
}

proc timing_figures {label} {
  set figures [format "%s: setup WNS %s ps, TNS %s ps, hold WNS %s ps, TNS %s ps" $label \
    [timing_value report_worst_slack -max] [timing_value report_tns -max] \
    [timing_value report_worst_slack -min] [timing_value report_tns -min]]
  lappend ::summary $figures
  puts $figures
}

proc report_stage_timing {name} {
  set report [file join $::reports $name]
  report_clock_latency -digits 3 > $report
  report_clock_skew -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
}

# global routing
set started [clock seconds]
set_global_routing_layer_adjustment M2-$top_signal_layer $route_layer_adjustment
set congestion_report [file join $reports congestion.rpt]
file delete $congestion_report
# the router fails on overflow against the real track capacity; gcells over the adjusted capacity
# are counted from its congestion report for the record
set overflow [catch {global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $congestion_report -guide_file [file join $results route.guide]} message]
set crowded_gcells 0
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  set crowded_gcells [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
lappend summary "global route: [expr {[clock seconds] - $started}] s, overflow [expr {$overflow ? "left" : "none"}], gcells over the adjusted capacity $crowded_gcells"
if {$overflow} {
  write_report route_summary.rpt [join $summary \n]
  error "global route left overflow: $message"
}

estimate_parasitics -global_routing
timing_figures "global route"

# repair on the global routes, with the delay cells freed for hold
set started [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
unset_dont_use HB*
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
lappend summary "repair on global routes: [expr {[clock seconds] - $started}] s"
timing_figures "repaired on global routes"
report_stage_timing global_route_timing.rpt
save_stage 5_1_global

# the detailed route is only worth running on a global route that nearly meets timing
set setup_slack [timing_value report_worst_slack -max]
if {$setup_slack < -$route_setup_limit} {
  write_report route_summary.rpt [join $summary \n]
  error "setup slack of $setup_slack ps after global route is beyond the $route_setup_limit ps that routing may close"
}

# detailed routing, bounded in time so that a route that does not converge stops
set started [clock seconds]
set drc_report [file join $reports route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
lappend summary "detailed route: [expr {[clock seconds] - $started}] s, router violations $violations"

# Where the router's passes leave markers, the nets at them lose their wires and are routed again, up to
# three times, since extraction refuses a layout with shorts or opens. The router alone stopped at a few
# spots with more nets than tracks after the partition's M5 straps were doubled.
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set started [clock seconds]
  set stream [open $drc_report]
  set marked_nets [lsort -unique [regexp -all -inline {net:[^\s]+} [read $stream]]]
  close $stream
  global_route -start_incremental
  set cleared 0
  foreach name $marked_nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  lappend summary "reroute $round: $cleared nets at the markers, [expr {[clock seconds] - $started}] s, router violations $violations"
}
save_stage 5_route

# timing on extracted wires, after the database is saved because extraction drops the router's patches
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 5_route.spef]
read_spef [file join $results 5_route.spef]
timing_figures "detailed route, extracted"
report_stage_timing route_timing.rpt
report_wire_length -summary >> [file join $reports route_timing.rpt]

write_report route_summary.rpt [join $summary \n]
