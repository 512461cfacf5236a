proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set ::platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]
source [file join $flow_root flow common platform.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [file join [setting FLAT_SDC_DIR] $mode.sdc]
set report_file [setting FLAT_REPORT]
set latency_file [setting FLAT_LATENCY]
set_thread_count [setting FLAT_THREADS 4]
foreach file [list $sdc_file [setting FLAT_TOP_NETLIST] [setting FLAT_QUADRANT_NETLIST]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# one corner a session, since a generated clock's latency would mix corners
set process [dict get $::corner_process $corner]
define_corners $corner
foreach flavor $::threshold_flavors {
  set vt [dict get $::flavor_lib_names $flavor]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner [file join $::lib_dir asap7sc7p5t_[format $group $vt $process]]
  }
}
foreach macro $::macro_masters {
  read_liberty -corner $corner [file join $::lib_dir $macro.lib]
}

# both levels, the partition as a module of the top
read_verilog [setting FLAT_TOP_NETLIST]
read_verilog [setting FLAT_QUADRANT_NETLIST]
link_design cgp_top

set partitions {}
foreach inst [get_cells -filter "ref_name == cgp_quadrant"] {
  lappend partitions [get_full_name $inst]
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  error "no instance of cgp_quadrant in cgp_top"
}

# parasitics of the top, then of every copy of the partition
set top_spef [setting FLAT_TOP_SPEF none]
set quadrant_spef [setting FLAT_QUADRANT_SPEF none]
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$quadrant_spef ne "none"} {
  foreach partition $partitions {
    read_spef -path $partition $quadrant_spef
  }
}

# constraints as after the tree, so that the port budgets follow the mean clock arrival.
# The mean must be taken over the top's own flops, as in the top's sign-off, where the partition is a timing
# view: the partition's clock pins are held back from register queries while the constraints are read.
set ::clock_tree_built 1
set ::partition_prefixes [lmap partition $partitions {string cat $partition /}]
rename all_registers all_registers_of_design
proc all_registers {args} {
  set found [all_registers_of_design {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $::partition_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $pin
    }
  }
  return $kept
}
read_sdc $sdc_file
rename all_registers {}
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]

# the top's constraints derate only its own banks; the partition's banks get the same typical-view margin
foreach macro $::macro_masters {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early -cell_delay [expr {1.0 - $::macro_derate}] $cells
    set_timing_derate -late -cell_delay [expr {1.0 + $::macro_derate}] $cells
    set_timing_derate -early -cell_check [expr {1.0 + $::macro_derate}] $cells
    set_timing_derate -late -cell_check [expr {1.0 + $::macro_derate}] $cells
  }
}

# scan_en's delay chain while shifting: the latest path's time from the pin to the last delay cell's output.
# Every path through the chain shares it, so one path of each edge serves.
set chain_line ""
if {$mode eq "shift"} {
  set chain_delay ""
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -path_delay max -${edge}_from [get_ports scan_en] -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set start ""
    set end ""
    set cells 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "scan_en"} {
        set start [get_property $point arrival]
      } elseif {[string match scan_enable_delay*/Y $name]} {
        set end [get_property $point arrival]
        set end_pin $name
        incr cells
      }
    }
    if {$start ne "" && $end ne "" && ($chain_delay eq "" || $end > $chain_end)} {
      set chain_end $end
      set chain_delay [expr {$end - $start}]
      set chain_line [format "scan_en delay chain %.1f ps at %s, %d cells from scan_en to %s (%s)" $chain_delay \
        $corner $cells $end_pin $edge]
    }
  }
  if {$chain_line eq ""} {
    error "no timed path from scan_en through a scan_enable_delay cell"
  }
  puts $chain_line
}

# summary first, for the slack check
set report [open $report_file w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "partitions $partitions"
puts $report "parasitics top $top_spef"
puts $report "parasitics partition $quadrant_spef"
if {$chain_line ne ""} {
  puts $report $chain_line
}
close $report
report_worst_slack -max -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
report_clock_latency -digits 3 >> $report_file
report_clock_skew -setup -digits 3 >> $report_file
report_clock_skew -hold -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# lockup latches borrow and close at zero slack, so the worst flip-flop endpoint of the top is given apart
set top_flop_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[string first / $name] == [string last / $name]} {
    lappend top_flop_pins $pin
  }
}
if {[llength $top_flop_pins] > 0} {
  set top_flop_path ""
  foreach path [find_timing_paths -path_delay max -to $top_flop_pins -group_path_count 1] {
    if {$top_flop_path eq "" || [get_property $path slack] < [get_property $top_flop_path slack]} {
      set top_flop_path $path
    }
  }
  if {$top_flop_path eq ""} {
    error "no setup path to the top's flip-flops"
  }
  set report [open $report_file a]
  puts $report [format "top flip-flop setup slack %.3f at %s" [get_property $top_flop_path slack] \
    [get_full_name [get_property $top_flop_path endpoint]]]
  close $report
  report_checks -path_delay max -to $top_flop_pins -digits 3 >> $report_file
}

# clock arrival at every flop, early and late, for the tree check.
# Memories and clock gates are no sinks of the tree and are left out.
set latencies [open $latency_file w]
puts $latencies "# mode $mode corner $corner"
puts $latencies "# block clocks pin early late, in ps"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $pin]
  set block cgp_top
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      set block $partition
    }
  }
  puts $latencies "$block [join $clocks ,] $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $latencies
puts "flat timing of $mode at $corner written to $report_file"
