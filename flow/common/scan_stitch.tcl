source [file join [file dirname [info script]] init.tcl]

read_stage 3_place

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_inset [dbu 2.0]
set tie_masters {TIELO* TIEHI*}
set sync_first_stages {*_sync.stage1*}

proc centre_of {rect} {
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# root port and edge of a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# a net that no longer loads anything loses its tie or buffer driver, and so on backwards
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr ::swept_cells
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_net $input
  }
}

# the chain's last net drives the port through a buffer of its own beside the pin, as placement gives every
# other port
proc drive_port {name net} {
  set bterm [bterm_of $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_net $old
  }
  lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] x y
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $::latch_inset), [$core xMax] - $::latch_inset)}]
  set y [expr {min(max($y, [$core yMin] + $::latch_inset), [$core yMax] - $::latch_inset)}]
  set master [$::db findMaster $::port_buffer]
  set buffer [odb::dbInst_create $::block $master "[regsub -all {[][]} $name _]buffer"]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [new_net "[regsub -all {[][]} $name _]port"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  $buffer setDoNotTouch 1
}

# split items {name x y ...} into count groups of equal size (within one), halving along the longer side
proc split_regions {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set first_size [expr {([llength $items] * $first_count) / $count}]
  return [concat [split_regions [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_regions [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc path_length {start items end} {
  set length 0
  set here $start
  foreach item $items {
    set next [lrange $item 1 2]
    incr length [distance $here $next]
    set here $next
  }
  return [expr {$length + [distance $here $end]}]
}

# rows along the longer side, walked forwards and backwards in turn. Both row parities and all four
# corners are tried, and the order with the shortest path from start to end is kept.
proc serpentine {items start end} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
  set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
  if {$width >= $height} {
    set along 1
    set across 2
    set across_min [lindex $ys 0]
    set across_size $height
    set ratio [expr {double($height) / $width}]
  } else {
    set along 2
    set across 1
    set across_min [lindex $xs 0]
    set across_size $width
    set ratio [expr {double($width) / $height}]
  }
  set rows [expr {max(1, round(sqrt([llength $items] * $ratio)))}]

  set best ""
  set best_length 0
  foreach row_count [list $rows [expr {$rows + 1}]] {
    set bands {}
    for {set row 0} {$row < $row_count} {incr row} {
      lappend bands {}
    }
    foreach item $items {
      set row [expr {(([lindex $item $across] - $across_min) * $row_count) / $across_size}]
      lset bands $row [concat [lindex $bands $row] [list $item]]
    }
    foreach reverse_rows {0 1} {
      foreach reverse_first {0 1} {
        set order {}
        set forward [expr {!$reverse_first}]
        set row_order [expr {$reverse_rows ? [lreverse $bands] : $bands}]
        foreach band $row_order {
          if {[llength $band] == 0} {
            continue
          }
          set sorted [lsort -integer -index $along $band]
          if {!$forward} {
            set sorted [lreverse $sorted]
          }
          set order [concat $order $sorted]
          set forward [expr {!$forward}]
        }
        set length [path_length $start $order $end]
        if {$best eq "" || $length < $best_length} {
          set best $order
          set best_length $length
        }
      }
    }
  }
  return $best
}

# The flops behind one clock gate are walked together, and the gates' groups in the order of a walk over
# their centres, so that few scan links run from one gated branch of the tree to another. Such a link sees
# the skew between the two branches and needs delay cells for hold.
proc gate_walk {items start end} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 4] $item
  }
  if {[dict size $groups] < 2} {
    return [serpentine $items $start $end]
  }
  set centres [lmap {gate members} $groups {list $gate {*}[centroid $members]}]
  set group_order [serpentine $centres $start $end]
  set order {}
  set here $start
  foreach centre $group_order next [concat [lrange $group_order 1 end] [list [list "" {*}$end]]] {
    set members [serpentine [dict get $groups [lindex $centre 0]] $here [lrange $next 1 2]]
    set order [concat $order $members]
    set here [lrange [lindex $members end] 1 2]
  }
  return $order
}

# region to chain, greedy on the cheapest pairs, then pairwise exchanges while they shorten the sum
proc assign_regions {regions starts ends} {
  set count [llength $regions]
  set centres [lmap region $regions {centroid $region}]
  set pairs {}
  for {set chain 0} {$chain < $count} {incr chain} {
    for {set region 0} {$region < $count} {incr region} {
      set centre [lindex $centres $region]
      set cost [expr {[distance [lindex $starts $chain] $centre] + [distance $centre [lindex $ends $chain]]}]
      lappend pairs [list $cost $chain $region]
      set costs($chain,$region) $cost
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost chain region
    if {[info exists chosen($chain)] || [dict exists $taken $region]} {
      continue
    }
    set chosen($chain) $region
    dict set taken $region 1
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count} {incr a} {
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        set now [expr {$costs($a,$chosen($a)) + $costs($b,$chosen($b))}]
        set swapped [expr {$costs($a,$chosen($b)) + $costs($b,$chosen($a))}]
        if {$swapped < $now} {
          set region $chosen($a)
          set chosen($a) $chosen($b)
          set chosen($b) $region
          set improved 1
        }
      }
    }
  }
  return [lmap chain [lsort -integer [array names chosen]] {set chosen($chain)}]
}

# flops by domain, in the order of the region's path, with the end domain last
proc group_domains {order end_domain} {
  set domains {}
  foreach item $order {
    set domain [lindex $item 3]
    if {$domain ni $domains && $domain ne $end_domain} {
      lappend domains $domain
    }
  }
  lappend domains $end_domain
  set grouped {}
  foreach domain $domains {
    foreach item $order {
      if {[lindex $item 3] eq $domain} {
        lappend grouped $item
      }
    }
  }
  return $grouped
}

proc is_sync_first_stage {name} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan flops with their centres and clock domains
set flops {}
set domain_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_scan_flop [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "can't trace the clock of $name to a port"
  }
  lassign $root port inverted
  if {[string match SDFL* [$master getName]]} {
    set inverted [expr {!$inverted}]
  }
  set domain [expr {$inverted ? "$port/fall" : $port}]
  dict incr domain_counts $domain
  set gate ""
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
    set gate [[$clock_driver getInst] getName]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $name [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $domain $gate]
}

# chain ends, at the partition's own ports or from each partition's scan_out to the top's scan_out
set partitions [find_macros cgp_quadrant]
set chain_ends {}
if {[llength $partitions] == 0} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [centre_of [[bterm_of "scan_in\[$chain\]"] getBBox]]
    set end [centre_of [[bterm_of "scan_out\[$chain\]"] getBBox]]
    lappend chain_ends [list $start $end]
  }
} else {
  set partition_chains [llength [lsearch -all [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}] {scan_in\[*\]}]]
  if {$partition_chains * [llength $partitions] != $scan_chains} {
    error "[llength $partitions] partitions of $partition_chains chains don't make $scan_chains chains"
  }
  foreach partition $partitions {
    regexp {(\d+)\D*$} [$partition getName] -> quadrant
    set partition_of($quadrant) $partition
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set partition $partition_of([expr {$chain / $partition_chains}])
    set bit [expr {$chain % $partition_chains}]
    set start [centre_of [[$partition findITerm "scan_out\[$bit\]"] getBBox]]
    set end [centre_of [[bterm_of "scan_out\[$chain\]"] getBBox]]
    lappend chain_ends [list $start $end]
  }
}
if {[llength $flops] < 2 * $scan_chains} {
  error "[llength $flops] scan flops for $scan_chains chains"
}

# at the top each chain ends on the free flop nearest its scan_out pin, never a synchronizer's first stage.
# only flops of the main clock qualify, so that the last step needs no lockup latch of its own
set terminals {}
if {[llength $partitions] > 0} {
  set main_domain ""
  dict for {domain count} $domain_counts {
    if {$main_domain eq "" || $count > [dict get $domain_counts $main_domain]} {
      set main_domain $domain
    }
  }
  set free {}
  foreach flop $flops {
    dict set free [lindex $flop 0] $flop
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [lindex $chain_ends $chain 1]
    set nearest ""
    dict for {name flop} $free {
      if {[lindex $flop 3] ne $main_domain || [is_sync_first_stage $name]} {
        continue
      }
      set gap [distance $end [lrange $flop 1 2]]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $flop
        set nearest_gap $gap
      }
    }
    lappend terminals $nearest
    dict unset free [lindex $nearest 0]
  }
  set flops [dict values $free]
}

# regions of equal flop count, one a chain, each walked from its entry towards its exit
set regions [split_regions $flops $scan_chains]
set region_starts {}
set region_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend region_starts [lindex $chain_ends $chain 0]
  if {[llength $terminals] > 0} {
    lappend region_ends [lrange [lindex $terminals $chain] 1 2]
  } else {
    lappend region_ends [lindex $chain_ends $chain 1]
  }
}
set region_of_chain [assign_regions $regions $region_starts $region_ends]

set chain_orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set region [lindex $regions [lindex $region_of_chain $chain]]
  if {[info exists scan_gate_groups] && $scan_gate_groups} {
    set order [gate_walk $region [lindex $region_starts $chain] [lindex $region_ends $chain]]
  } else {
    set order [serpentine $region [lindex $region_starts $chain] [lindex $region_ends $chain]]
  }
  if {[llength $terminals] > 0} {
    set terminal [lindex $terminals $chain]
    set order [concat [group_domains $order [lindex $terminal 3]] [list $terminal]]
  } else {
    set order [group_domains $order [lindex $order end 3]]
    # the partition's last flop must not be a synchronizer's first stage either
    for {set index [expr {[llength $order] - 1}]} {$index > 0 && [is_sync_first_stage [lindex $order $index 0]]} {incr index -1} {
      set last [lindex $order $index]
      lset order $index [lindex $order [expr {$index - 1}]]
      lset order [expr {$index - 1}] $last
    }
  }
  lappend chain_orders $order
}

# stitching, with each lockup latch on the clock of the cell that feeds it
proc add_lockup {name clock_net x y} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  $latch setOrient R0
  $latch setLocation [expr {$x - [$::latch_master getWidth] / 2}] [expr {$y - [$::latch_master getHeight] / 2}]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  return $latch
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set swept_cells 0
set latch_counts {exit 0 entry 0 domain 0}
set chain_report {}
set total_wire 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chain_orders $chain]
  lassign [lindex $chain_ends $chain] start end

  if {[llength $partitions] == 0} {
    set net [[bterm_of "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_in\[$chain\]"]
      [bterm_of "scan_in\[$chain\]"] connect $net
    }
    set previous_domain ""
  } else {
    # entry from the partition, latched on the clock that the partition takes
    set partition $partition_of([expr {$chain / $partition_chains}])
    set bit [expr {$chain % $partition_chains}]
    set exit_term [$partition findITerm "scan_out\[$bit\]"]
    set net [$exit_term getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_chain${chain}_partition_out"]
      $exit_term connect $net
    }
    set latch [add_lockup "scan_lockup_chain${chain}_entry" [[$partition findITerm clk] getNet] {*}$start]
    [$latch findITerm D] connect $net
    set net [new_net "scan_chain${chain}_entry"]
    [$latch findITerm Q] connect $net
    dict incr latch_counts entry
    set previous_domain latch
  }

  set latches 0
  set previous ""
  set here $start
  set wire 0
  foreach item $order {
    lassign $item name x y domain
    set flop [$block findInst $name]
    if {$previous_domain ne "latch" && $previous_domain ne "" && $domain ne $previous_domain} {
      set previous_flop [$block findInst [lindex $previous 0]]
      set latch [add_lockup "scan_lockup_chain${chain}_domain$latches" [[$previous_flop findITerm CLK] getNet] \
        [lindex $previous 1] [lindex $previous 2]]
      [$latch findITerm D] connect $net
      set net [new_net "scan_chain${chain}_domain$latches"]
      [$latch findITerm Q] connect $net
      dict incr latch_counts domain
      incr latches
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_chain${chain}_$name"]
      [$flop findITerm QN] connect $net
    }
    incr wire [distance $here [list $x $y]]
    set here [list $x $y]
    set previous $item
    set previous_domain $domain
  }

  if {[llength $partitions] == 0} {
    # the partition's exit latch stands beside the scan_out pin, since the flop before it has the whole
    # cycle to reach it and the latch itself only part of the low phase to reach the pin
    set last_flop [$block findInst [lindex $previous 0]]
    set core [$block getCoreArea]
    set latch_x [expr {min(max([lindex $end 0], [$core xMin] + $latch_inset), [$core xMax] - $latch_inset)}]
    set latch_y [expr {min(max([lindex $end 1], [$core yMin] + $latch_inset), [$core yMax] - $latch_inset)}]
    set latch [add_lockup "scan_lockup_chain${chain}_exit" [[$last_flop findITerm CLK] getNet] $latch_x $latch_y]
    [$latch findITerm D] connect $net
    set net [new_net "scan_chain${chain}_exit"]
    [$latch findITerm Q] connect $net
    dict incr latch_counts exit
  }
  drive_port "scan_out\[$chain\]" $net
  set last_gap [distance $here $end]
  incr wire $last_gap
  incr total_wire $wire
  lappend chain_report [format "%-6d %-14s %-14s %6d %8d %10.1f %10.1f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $order] [expr {$latches + 1}] [microns $wire] [microns $last_gap]]
}

# the new latches go onto legal sites beside their flops
detailed_placement
check_placement

set lengths [lmap order $chain_orders {llength $order}]
set sorted_lengths [lsort -integer $lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [lindex $sorted_lengths end]
set domain_text [join [lmap {domain count} $domain_counts {format "%s %d" $domain $count}] ", "]
set summary [format "chains %d\nscan flops %d (%s)\nshortest %d longest %d mean %.1f, longest %.2f%% over the mean" \
  [llength $lengths] [tcl::mathop::+ {*}$lengths] $domain_text [lindex $sorted_lengths 0] $longest $mean \
  [expr {100.0 * ($longest - $mean) / $mean}]]
append summary [format "\nlockup latches: partition exit %d, partition entry %d, clock domain change %d" \
  [dict get $latch_counts exit] [dict get $latch_counts entry] [dict get $latch_counts domain]]
append summary [format "\ntie and buffer cells removed from scan_out %d" $swept_cells]
append summary [format "\nscan wire, Manhattan between cell centres %.0f um" [microns $total_wire]]
write_report scan_stitch.rpt $summary
set stream [open [file join $reports scan_chains.rpt] w]
puts $stream [format "%-6s %-14s %-14s %6s %8s %10s %10s" chain scan_in scan_out flops latches wire_um last_to_pin]
puts $stream [join $chain_report "\n"]
close $stream

if {$longest > 1.05 * $mean} {
  error "the longest chain is more than 5% over the mean"
}

# scan_en tree
# placement's repair leaves scan_en as a deep tree of mixed buffers and inverter pairs, whose far leaves
# missed the slew limit at sign-off, so that tree is taken out and a planned one built in its place
set enable_leaf_fanout 24
set enable_branch_fanout 4
set enable_leaf_buffer BUFx6f_ASAP7_75t_L
set enable_branch_buffer BUFx12f_ASAP7_75t_L
set enable_root_buffer BUFx16f_ASAP7_75t_L

set enable_bterm [bterm_of scan_en]
set enable_net [$enable_bterm getNet]
set enable_sinks {}
set enable_removed 0
set ripped_nets {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend pending [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      continue
    }
    if {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    }
    lassign [$iterm getAvgXY] found x y
    lappend enable_sinks [list [llength $enable_sinks] $x $y $iterm]
  }
  if {$net ne $enable_net} {
    lappend ripped_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        incr enable_removed
      }
    }
  }
}
foreach sink $enable_sinks {
  set iterm [lindex $sink 3]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
foreach net $ripped_nets {
  odb::dbNet_destroy $net
}

proc place_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# leaves of equal count by region, then branches of up to enable_branch_fanout, which keep each net short
# enough for the wire's resistance, up to one buffer at the centre
set items $enable_sinks
set level 0
set enable_cells {}
set enable_nets {}
set level_report {}
while {$level == 0 || [llength $items] > 1} {
  set fanout [expr {$level == 0 ? $enable_leaf_fanout : $enable_branch_fanout}]
  set master [expr {$level == 0 ? $enable_leaf_buffer : $enable_branch_buffer}]
  set groups [split_regions $items [expr {([llength $items] + $fanout - 1) / $fanout}]]
  set next {}
  foreach group $groups {
    lassign [centroid $group] x y
    set index [llength $next]
    set buffer [place_cell $master "scan_enable_buffer${level}_$index" $x $y]
    set net [new_net "scan_enable_net${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 3] connect $net
    }
    lappend enable_cells [$buffer getName]
    lappend enable_nets [$net getName]
    lappend next [list $index $x $y [$buffer findITerm A]]
  }
  lappend level_report [format "level %d: %d %s driving %d loads" $level [llength $next] $master [llength $items]]
  set items $next
  incr level
}

# the root stands beside the pin as the port's buffer and drives the centre
lassign [centre_of [[lindex [$enable_bterm getBPins] 0] getBBox]] root_x root_y
set core [$block getCoreArea]
set root_x [expr {min(max($root_x, [$core xMin] + $latch_inset), [$core xMax] - $latch_inset)}]
set root_y [expr {min(max($root_y, [$core yMin] + $latch_inset), [$core yMax] - $latch_inset)}]
# where the centre lies far from the pin, as at the top, repeaters split the trunk into spans of at most
# enable_trunk_span, because one wire across half the die missed the slew limit on placement estimates
set enable_trunk_span 120
lassign [lrange [lindex $items 0] 1 2] centre_x centre_y
set trunk_count [expr {int(ceil([microns [distance [list $root_x $root_y] [list $centre_x $centre_y]]] / $enable_trunk_span)) - 1}]
set load [lindex $items 0 3]
for {set index $trunk_count} {$index >= 1} {incr index -1} {
  set x [expr {$root_x + ($centre_x - $root_x) * $index / ($trunk_count + 1)}]
  set y [expr {$root_y + ($centre_y - $root_y) * $index / ($trunk_count + 1)}]
  set repeater [place_cell $enable_branch_buffer "scan_enable_trunk_buffer$index" $x $y]
  set net [new_net "scan_enable_trunk_net$index"]
  [$repeater findITerm Y] connect $net
  $load connect $net
  lappend enable_cells [$repeater getName]
  lappend enable_nets [$net getName]
  set load [$repeater findITerm A]
}
set root [place_cell $enable_root_buffer scan_enable_root $root_x $root_y]
set root_net [new_net scan_enable_net_root]
[$root findITerm Y] connect $root_net
$load connect $root_net
[$root findITerm A] connect $enable_net
lappend enable_cells [$root getName]
lappend enable_nets [$root_net getName]
lappend level_report [format "root: %s, with %d repeaters to the centre" $enable_root_buffer $trunk_count]

# scan_en comes from the pin while shifting, ahead of the clock's insertion into the registers, so at the top
# a chain of delay cells between the pin and the root holds it back by about that insertion at the fast corner
set delay_cells {}
for {set index 0} {$index < $scan_enable_delay_cells} {incr index} {
  set cell [insert_buffer -buffer_cell $scan_enable_delay_master -net [$enable_net getName] \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name scan_enable_delay -net_name scan_enable_delay_net]
  lappend delay_cells [get_full_name $cell]
  set enable_net [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
}

# the tester also drives scan_in at the pins ahead of the clock's insertion, so at the top each one is held back
# by delay cells beside its pin, as the partitions' minimum budget for scan_in assumes
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_net [[bterm_of "scan_in\[$chain\]"] getNet]
  lassign [centre_of [[lindex [[bterm_of "scan_in\[$chain\]"] getBPins] 0] getBBox]] input_x input_y
  set input_x [expr {min(max($input_x, [$core xMin] + $latch_inset), [$core xMax] - $latch_inset)}]
  set input_y [expr {min(max($input_y, [$core yMin] + $latch_inset), [$core yMax] - $latch_inset)}]
  for {set index 0} {$index < $scan_input_delay_cells} {incr index} {
    set cell [insert_buffer -buffer_cell $scan_enable_delay_master -net [$input_net getName] \
      -location [list [microns $input_x] [microns $input_y]] -buffer_name scan_input_delay -net_name scan_input_delay_net]
    lappend delay_cells [get_full_name $cell]
    set input_net [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
  }
}

# repair must leave the tree and the delay cells as built. Nets and cells get different names, since
# sign-off's parasitics left every net unannotated that shared its name with a cell
set_dont_touch [get_cells [concat $enable_cells $delay_cells]]
set_dont_touch [get_nets $enable_nets]
write_report scan_enable_tree.rpt [join [concat [list [format "sinks %d, repair cells removed %d, delay cells %d on scan_en and %d on each scan_in" \
  [llength $enable_sinks] $enable_removed $scan_enable_delay_cells $scan_input_delay_cells]] [lreverse $level_report]] "\n"]

# the chain wires run far between some flops and to the pins, so they are buffered and timed before the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
detailed_placement
check_placement

estimate_parasitics -placement
set timing_report [file join $reports stitch_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3b_stitch
write_verilog -remove_cells [list $tap_master] [file join $results 3b_stitch.v]
