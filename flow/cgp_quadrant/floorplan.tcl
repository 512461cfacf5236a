# outline from the netlist's area, with every flop at its scan twin's size, unless the core is fixed
lassign [design_area] cell_area macro_area
if {[info exists core_size]} {
  lassign $core_size core_width_um core_height_um
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height_um [expr {sqrt($core_area * $aspect_ratio)}]
  set core_width_um [expr {$core_area / $core_height_um}]
}

set x_step [dbu $macro_x_step]
set y_step [dbu $macro_y_step]
set margin [dbu $core_margin]
set core_width [snap_up [dbu $core_width_um] $x_step]
set core_height [snap_up [dbu $core_height_um] $y_step]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source [file join $platform_dir openRoad make_tracks.tcl]

write_report outline.rpt [format "cell area %.1f um2 (scan flops counted)\nmacro area %.1f um2\nutilization target %.2f\ncore %.3f x %.3f um\ndie %.3f x %.3f um" \
  $cell_area $macro_area $utilization [microns $core_width] [microns $core_height] [microns $die_x1] [microns $die_y1]]

# stack banks on the west side, in two rows of four
# columns 0 and 2 are mirrored, so each channel has the pin edges of two columns facing it
set stack_banks [find_macros fakeram_256x128]
if {[llength $stack_banks] != 8} {
  error "expected 8 stack banks, found [llength $stack_banks]"
}
lassign [master_size fakeram_256x128] bank_width bank_height
set channel [snap_up [dbu $stack_channel] $x_step]
set column_x [list $core_x0]
lappend column_x [snap_up [expr {$core_x0 + $bank_width + $channel}] $x_step]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $bank_width}] $x_step]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $bank_width + $channel}] $x_step]
set column_orient {MY R0 MY R0}
set row_y [list $core_y0 [snap_down [expr {$core_y1 - $bank_height}] $y_step]]
if {[lindex $row_y 1] < $core_y0 + $bank_height} {
  error "core height [microns $core_height] um holds fewer than two rows of stack banks"
}
set stack_east [expr {[lindex $column_x 3] + $bank_width}]

set index 0
foreach bank $stack_banks {
  set column [expr {$index % 4}]
  place_fixed $bank [lindex $column_x $column] [lindex $row_y [expr {$index / 4}]] [lindex $column_orient $column]
  incr index
}

# record banks in two groups, south and north of the return unit
# each row is two back-to-back pairs whose pins face outwards and into the channel between them
set record_banks [find_macros fakeregfile_128x64]
if {[llength $record_banks] != 16} {
  error "expected 16 record banks, found [llength $record_banks]"
}
lassign [master_size fakeregfile_128x64] record_width record_height
set record_pitch [snap_up $record_width $x_step]
set pair_channel [snap_up [dbu $record_pair_channel] $x_step]
set group_width [expr {4 * $record_pitch + $pair_channel}]
set free_width [expr {$core_x1 - $stack_east - $group_width}]
set group_x [snap_up [expr {$stack_east + round($free_width * $record_west_share)}] $x_step]
set west_gap [expr {$group_x - $stack_east}]
set east_gap [expr {$core_x1 - $group_x - $group_width}]
if {$west_gap < [dbu $min_logic_channel] || $east_gap < [dbu $min_logic_channel]} {
  error "record banks leave channels of [microns $west_gap] and [microns $east_gap] um"
}
set slot_x [list $group_x [expr {$group_x + $record_pitch}] \
  [expr {$group_x + 2 * $record_pitch + $pair_channel}] [expr {$group_x + 3 * $record_pitch + $pair_channel}]]
set slot_orient {R0 MY R0 MY}

# the unmirrored banks move west by five sites, so that their pins fall between M5 tracks as the
# mirrored banks' pins do. With each pin on a track the router drops the via access of neighbouring pins
# onto that one track, and they break the M5 spacing and end-of-line rules.
set track_shift [dbu $record_track_shift]
set slot_shift [list $track_shift 0 $track_shift 0]
set row_step [snap_up [expr {$record_height + [dbu $record_row_gap]}] $y_step]
set record_row_y [list $core_y0 [expr {$core_y0 + $row_step}]]
set north_top [snap_down [expr {$core_y1 - $record_height}] $y_step]
lappend record_row_y $north_top [expr {$north_top - $row_step}]

set index 0
foreach bank $record_banks {
  set slot [expr {$index % 4}]
  place_fixed $bank [expr {[lindex $slot_x $slot] + [lindex $slot_shift $slot]}] [lindex $record_row_y [expr {$index / 4}]] \
    [lindex $slot_orient $slot]
  incr index
}

foreach bank [concat $stack_banks $record_banks] {
  add_halo $bank $macro_halo
}

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]

# The memories' clock buffers stand in the channel between the record bank pairs, in rows that the banks cut
# short, and draw their current along the thin M2 rails to the nearest strap of their net. The channel gets
# straps at the midpoints of the grid as well, which halves that reach.
set record_columns [lsort -integer -unique [lmap bank $record_banks {[$bank getBBox] xMin}]]
set channel_lo [expr {[lindex $record_columns 1] + $record_width + [dbu $macro_halo]}]
set channel_hi [expr {[lindex $record_columns 2] - [dbu $macro_halo]}]
set core_x0 [[$::block getCoreArea] xMin]
set half_pitch [dbu [expr {$m5_strap_pitch / 2}]]
set first [expr {$core_x0 + $half_pitch * int(ceil(double($channel_lo - $core_x0) / $half_pitch))}]
set count [expr {($channel_hi - $first) / $half_pitch + 1}]
if {$count < 1} {
  error "the record bank channel holds no strap between [microns $channel_lo] and [microns $channel_hi] um"
}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [microns [expr {$first - $core_x0}]] -number_of_straps [expr {($count + 1) / 2}]
puts "extra M5 straps in the record bank channel: $count from [microns $first] um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories take their supply from the M5 straps that cross their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128} -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# A record bank is 8.36 um wide, so the core's straps cross it once or twice for each rail and its whole
# current climbs one M5 strap. Each bank gets straps of its own at half the core's pitch, which
# stop at its outline and so take no tracks from the rows.
define_pdn_grid -name record_banks -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo 0
add_pdn_stripe -grid record_banks -layer M5 -width $m5_strap_width -pitch $record_strap_pitch -offset $record_strap_offset
add_pdn_connect -grid record_banks -layers {M4 M5}
add_pdn_connect -grid record_banks -layers {M5 M6}

pdngen

# where an M5 strap covers a memory's pin edge, pdngen lands vias on the supply rails 34 nm from the ends
# of the signal pins. The router takes pin and via as fixed shapes and does not check them against each
# other, so the vias within end-to-end spacing of a signal pin are removed. Each rail keeps the via of the
# next strap across the bank.
set pin_clearance [dbu 0.040]
set pin_boxes {}
foreach bank [concat $stack_banks $record_banks] {
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $pin_clearance}] [$box yMin] \
        [expr {[$box xMax] + $pin_clearance}] [$box yMax]]
    }
  }
}

set pin_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          lappend pin_vias $sbox
          break
        }
      }
    }
  }
}
foreach sbox $pin_vias {
  odb::dbSBox_destroy $sbox
}
puts "strap vias removed beside memory pins: [llength $pin_vias]"

# pins, all on the east edge: events from the south end, clock at the middle, scan above it
set middle [snap_down [expr {$die_y1 / 2}] [dbu 0.048] [dbu 0.012]]
set gap [dbu $pin_group_gap]
set step [dbu $pin_step]

set event_ports [ports_of {event_valid event_kind event_core event_stamp event_function event_site event_credit}]
set status_ports [ports_of {idle underflow_pulse overflow_pulse mismatch_pulse}]
set command_ports [ports_of {record_clear stack_clear clear_busy access_valid access_site access_id access_word access_done access_data bist_start bist_busy bist_fail_map rst_n}]
set test_ports [ports_of {test_mode scan_en scan_in scan_out}]

set position [place_pin_row $event_ports east [expr {$core_y0 + [dbu $pin_end_margin]}] [expr {$middle - $gap}] $pin_layers $step]
set position [place_pin_row $status_ports east [expr {$position + $gap}] [expr {$middle - $gap}] $pin_layers $step]
set position [place_pin_row $command_ports east [expr {$position + $gap}] [expr {$middle - $gap}] $pin_layers $step]
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list [microns $die_x1] [microns $middle]] -force_to_die_boundary
place_pin_row $test_ports east [expr {$middle + $gap}] [expr {$core_y1 - [dbu $pin_end_margin]}] $pin_layers $step
