proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set level [setting IR_LEVEL]
set database [setting IR_DB]
set feeds [setting IR_FEEDS]
set out [file normalize [setting IR_OUT]]
set corner [setting IR_CORNER typical]
set activity [setting IR_ACTIVITY 0.1]
set load [setting IR_LOAD bist]
set load_scale [setting IR_LOAD_SCALE 1.25]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]
set flow_root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

read_db $database

# cell and macro views of one corner
set process [dict get {typical TT slow SS} $corner]
set supply [dict get {typical 0.7 slow 0.63} $corner]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $process]]
  }
}
set macro_estimate_mw {fakeram_256x128 3.0 fakeregfile_128x64 1.8 fakeram_256x64 2.0}
foreach macro [dict keys $macro_estimate_mw] {
  read_liberty [file join $lib_dir $macro.lib]
}

# the mode of the load, with the platform's layer resistance; M8 and M9 take the sign-off's
# 0.4 ohm a square, which the platform leaves out
set mode_sdc [dict get {bist mbist.sdc workload func.sdc} $load]
read_sdc [file join $flow_root constraints $level $mode_sdc]
set rc_file [file join $platform_dir setRC.tcl]
source $rc_file
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement

set handle [open $rc_file]
set layer_ohms [dict create M8 1.0e-2 M9 1.0e-2]
foreach {-> kind layer ohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $handle]] {
  dict set layer_ohms $layer $ohms
}
close $handle

# the RTL BIST run toggles 0.07 of the partition's signal bits a cycle and 0.03 of the
# top's, so every net takes 0.1; clocks run at their full rate with every gate open
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# the workload's power comes from the table of a simulated run (instance, cell and four powers in
# watts); a cell that the table lacks, such as a buffer of this placement, takes the BIST activity
set workload_power [dict create]
if {$load eq "workload"} {
  set handle [open [setting IR_POWER_FILE]]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "unreadable line in the power table: $line"
    }
    dict set workload_power [lindex $fields 0] [lindex $fields 5]
  }
  close $handle
}

# every memory draws its estimate at either load, in place of the kit's memory Liberty, which gives
# one fixed energy for each edge of every pin. For comparison with the sign-off's model, IR_MACRO_POWER
# adds the estimate to the power in the workload's table (table) or to the Liberty power at this
# load's activity (liberty).
set macro_model [setting IR_MACRO_POWER estimate]
if {$macro_model ni {estimate table liberty} || ($macro_model eq "table" && $load ne "workload")} {
  error "IR_MACRO_POWER $macro_model: estimate, liberty, or table at the workload"
}
set scene [sta::cmd_scene]
set macro_power 0.0
set macro_liberty_power 0.0
set macro_count 0
dict for {macro milliwatts} $macro_estimate_mw {
  foreach inst [get_cells -quiet -filter "ref_name == $macro"] {
    set liberty_power [lindex [sta::instance_power $inst $scene] 3]
    set macro_liberty_power [expr {$macro_liberty_power + $liberty_power}]
    set power [expr {$milliwatts * 1e-3 * $load_scale}]
    if {$macro_model eq "liberty"} {
      set power [expr {$power + $liberty_power * $load_scale}]
    }
    if {$macro_model eq "table"} {
      set plain_name [string map {\\ {}} [get_full_name $inst]]
      if {![dict exists $workload_power $plain_name]} {
        error "no power for $plain_name in the power table"
      }
      set power [expr {$power + [dict get $workload_power $plain_name] * $load_scale}]
    }
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    set macro_power [expr {$macro_power + $power}]
    incr macro_count
  }
}

# partitions draw the power of their own analysis at the same load, through their M6 supply pins
set block_power 0.0
set block_count 0
set blocks [get_cells -quiet -filter "ref_name == cgp_quadrant"]
if {[llength $blocks] > 0} {
  set block_summary [setting IR_BLOCK_SUMMARY]
  set handle [open $block_summary]
  set summary_text [read $handle]
  close $handle
  if {![regexp -line {^power_w total (\S+)$} $summary_text -> block_each]} {
    error "no total power in $block_summary"
  }
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $block_each
    set block_power [expr {$block_power + $block_each}]
    incr block_count
  }
}

# logic, scaled like the macros
set logic_power 0.0
set estimated_power 0.0
set estimated_count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $macro_estimate_mw $master] || $master eq "cgp_quadrant"} {
    continue
  }
  set name [get_full_name $inst]
  set plain_name [string map {\\ {}} $name]
  if {[dict exists $workload_power $plain_name]} {
    set power [expr {[dict get $workload_power $plain_name] * $load_scale}]
  } else {
    set power [expr {[lindex [sta::instance_power $inst $scene] 3] * $load_scale}]
    if {$load eq "workload"} {
      set estimated_power [expr {$estimated_power + $power}]
      incr estimated_count
    }
  }
  set_pdnsim_inst_power -inst $name -power $power
  set logic_power [expr {$logic_power + $power}]
}

set summary [open [file join $out summary.txt] w]
puts $summary "level $level"
puts $summary "database [file normalize $database]"
puts $summary "corner $corner"
puts $summary "load $load"
puts $summary "supply_v $supply"
puts $summary "load_scale $load_scale"
puts $summary "macro_model $macro_model"
puts $summary "activity $activity"
puts $summary "macros $macro_count"
puts $summary "blocks $block_count"
puts $summary "power_w macros $macro_power"
# for comparison with the sign-off's power check, which adds the estimate to the memories' Liberty power
puts $summary "power_w macros_liberty_unscaled $macro_liberty_power"
puts $summary "power_w blocks $block_power"
puts $summary "power_w logic $logic_power"
puts $summary "power_w estimated $estimated_power"
puts $summary "estimated_cells $estimated_count"
puts $summary "power_w total [expr {$macro_power + $block_power + $logic_power}]"

# feed points at the corner's supply
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set handle [open [file join $feeds $net.vsrc]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set sources [open [file join $out $net.vsrc] w]
  foreach line $lines {
    lassign [split $line ,] x y size
    puts $sources "[string trim $x], [string trim $y], [string trim $size], $volts"
  }
  close $sources
  puts $summary "feeds $net [llength $lines]"

  check_power_grid -net $net -error_file [file join $out $net.open.rpt]
  analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] \
    -voltage_file [file join $out $net.csv]
}
close $summary
if {![setting IR_LAYER_SHARES 0]} {
  exit
}

# share of each layer in the worst drop: the drop grows by each layer's share times the step when
# that layer's resistance grows by the step, and the shares add up to the whole drop
proc pin_drops {file net supply} {
  set handle [open $file]
  gets $handle
  set drops [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    dict set drops $inst/$terminal $drop
  }
  close $handle
  return $drops
}

set step 0.1
set shares [open [file join $out layers.txt] w]
foreach net {VDD VSS} {
  set drops [pin_drops [file join $out $net.csv] $net $supply]
  set worst_pin ""
  set worst_drop -1.0
  dict for {pin drop} $drops {
    if {$drop > $worst_drop} {
      set worst_pin $pin
      set worst_drop $drop
    }
  }

  set layers {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $layers && [dict exists $layer_ohms $layer]} {
        lappend layers $layer
      }
    }
  }
  set groups [lmap layer [lsort $layers] {list $layer $layer}]
  lappend groups [list vias [lsearch -all -inline -regexp [dict keys $layer_ohms] {^V}]]

  puts $shares "worst $net $worst_pin [format %.6f $worst_drop]"
  set total 0.0
  foreach group $groups {
    lassign $group label members
    foreach member $members {
      set kind [expr {[string match V* $member] ? "-via" : "-layer"}]
      set_layer_rc $kind $member -resistance [expr {[dict get $layer_ohms $member] * (1 + $step)}]
    }
    set trial [file join $out $net.trial.csv]
    analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] -voltage_file $trial
    set share [expr {([dict get [pin_drops $trial $net $supply] $worst_pin] - $worst_drop) / $step}]
    foreach member $members {
      set kind [expr {[string match V* $member] ? "-via" : "-layer"}]
      set_layer_rc $kind $member -resistance [dict get $layer_ohms $member]
    }
    puts $shares "share $net $label [format %.6f $share]"
    set total [expr {$total + $share}]
  }
  puts $shares "sum $net [format %.6f $total]"
  file delete [file join $out $net.trial.csv]
}
close $shares
