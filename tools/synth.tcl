foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}
set top $option(top)
set out $option(out)
set lib_dir $option(libs)
file mkdir $out

# libraries at the slow corner: LVT first, so that it sets the flops and clock
# buffers, then SLVT for the late paths, and the macros' typical views last
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $option(macros) {
  read_liberty $lib_dir/$macro.lib
}

# every flop must have a scan twin, which DFFHQx4 and DFFLQx4 lack. The reset
# synchronizers keep DFFASRHQNx1, the one flop with a clear, and stay off the
# chains.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# sources
set files {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
set boxes {}
if {[info exists option(blackbox)]} {
  set boxes [list -blackbox $option(blackbox)]
}
read_rtl -top $top -unit_per_file {*}$boxes {*}$files

# register rules, set before the design is linked: registers keep their names,
# their polarity and their equal or constant twins, so that the netlist pairs
# with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists option(threads)]} {
  set_thread_count $option(threads)
}

read_sdc -read_dir /opt/signoff $option(sdc)

# SLVT may make up at most 28% of the cells, and repair after placement adds
# more. SLVT twins count 10% larger than LVT here, against 4% by default, which
# took the partition from 24% to 8% SLVT at the same estimated slack.
set_layout_estimate -figures {leak_price 0.1}

# the partition's estimate misses its clock by 2% at medium effort once the
# memories' setup checks are derated; high also builds at medium and keeps the better
set effort [dict get {cgp_quadrant high cgp_top medium} $top]
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# cell counts
set total 0
set registers 0
set buffers 0
set inverters 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    incr registers
  }
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[get_property $cell is_inverter]} {
    incr inverters
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "registers $registers"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "slvt $slvt"
puts $counts [format "slvt_percent %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
close $counts
