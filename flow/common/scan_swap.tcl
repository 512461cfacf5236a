source [file join [file dirname [info script]] init.tcl]

load_libraries
read_db [file join $results 1_floorplan.odb]
bind_block

set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops can't change master in place, so each gets a new scan instance under its own name
# SI is looped back to the flop's own QN until the chains are stitched by location after placement
set swapped 0
set excluded 0
set already 0
set missing {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![is_flop $plain]} {
    continue
  }
  if {[is_scan_flop $plain]} {
    incr already
    continue
  }
  set name [$inst getName]
  if {[excluded_from_scan $name $plain]} {
    incr excluded
    continue
  }
  set twin [scan_twin $plain]
  if {$twin eq ""} {
    dict incr missing $plain
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

set summary [format "swapped to scan flops %d\nalready scan flops %d\nleft out by rule (%s) %d" \
  $swapped $already [join [concat $scan_exclude $scan_exclude_masters] ", "] $excluded]
dict for {master count} $missing {
  append summary "\nno scan twin: $master $count"
}
write_report scan_swap.rpt $summary
if {[dict size $missing] > 0} {
  error "flops without a scan twin remain; synthesis must not map to these masters"
}

save_stage 2_scan
