# outline from the partition's abstract, the spine and the channel between the rows
set partitions [find_macros cgp_quadrant]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
lassign [master_size cgp_quadrant] part_width part_height

set x_step [dbu $macro_x_step]
set y_step [dbu $macro_y_step]
set margin [dbu $core_margin]
set spine [snap_up [dbu $spine_width] $x_step]
set channel [snap_up [dbu $column_channel] $y_step]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + 2 * $part_width + $spine}]
set core_y1 [expr {$core_y0 + 2 * $part_height + $channel}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source [file join $platform_dir openRoad make_tracks.tcl]

# partitions: P2 is the reference, P3 mirrored about the vertical axis, P0 about the horizontal, P1 turned
# a mirrored partition sits half a step off the grid, which keeps its M4 pins on the top's M4 tracks
set quadrant_orient {MX R180 R0 MY}
set placed_quadrants {}
foreach partition $partitions {
  if {![regexp {(\d+)\D*$} [$partition getName] -> quadrant] || $quadrant > 3} {
    error "can't tell the quadrant of [$partition getName]"
  }
  lappend placed_quadrants $quadrant
  set orient [lindex $quadrant_orient $quadrant]
  set offset [expr {$orient in {MX R180} ? $y_step / 2 : 0}]
  if {$quadrant % 2 == 0} {
    set x $core_x0
  } else {
    set x [expr {$core_x1 - $part_width}]
  }
  if {$quadrant < 2} {
    set y [snap_up $core_y0 $y_step $offset]
  } else {
    set y [snap_down [expr {$core_y1 - $part_height}] $y_step $offset]
  }
  place_fixed $partition $x $y $orient
  add_halo $partition $macro_halo
}
if {[lsort $placed_quadrants] ne {0 1 2 3}} {
  error "partitions are not quadrants 0 to 3: $placed_quadrants"
}
set spine_x0 [expr {$core_x0 + $part_width}]
set spine_x1 [expr {$core_x1 - $part_width}]

# lookup banks in one column centred on the die, pins facing the lookup logic on alternate sides
set lookup_banks [find_macros fakeram_256x64]
if {[llength $lookup_banks] != 8} {
  error "expected 8 lookup banks, found [llength $lookup_banks]"
}
lassign [master_size fakeram_256x64] lookup_width lookup_height
set lookup_pitch [snap_up [expr {$lookup_height + [dbu $lookup_min_gap]}] $y_step]
set column_height [expr {7 * $lookup_pitch + $lookup_height}]
set lookup_x [snap_down [expr {($die_x1 - $lookup_width) / 2}] $x_step]
set lookup_y [snap_down [expr {($die_y1 - $column_height) / 2}] $y_step]
if {$lookup_x - $spine_x0 < 2 * [dbu $macro_halo] || $spine_x1 - $lookup_x - $lookup_width < 2 * [dbu $macro_halo]} {
  error "the lookup column does not fit the spine"
}
set index 0
foreach bank $lookup_banks {
  place_fixed $bank $lookup_x [expr {$lookup_y + $index * $lookup_pitch}] [lindex {R0 MY} [expr {$index % 2}]]
  add_halo $bank $macro_halo
  incr index
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid: the spine's rails and M5/M6 straps, M7 straps over everything to the partitions'
# M6 supply pins, and an M8/M9 mesh under the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]

# M8 and M9 straps on the bump array: a 16 um pad centred on a bump site covers three straps of its own
# rail, VDD 1.5 um past the site and VSS 1.625 um short of it, at every site of the 50 um array
if {abs(fmod($bump_pitch, $mesh_strap_pitch)) > 1e-6} {
  error "the mesh pitch $mesh_strap_pitch um does not divide the bump pitch $bump_pitch um"
}
set bump_x [expr {[microns $die_x1] / 2}]
set bump_y [expr {[microns $die_y1] / 2}]
set mesh_offset_x [expr {fmod($bump_x + 1.5 - [microns $core_x0], $mesh_strap_pitch)}]
set mesh_offset_y [expr {fmod($bump_y + 1.5 - [microns $core_y0], $mesh_strap_pitch)}]
set mesh_spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_spacing -pitch $mesh_strap_pitch \
  -offset $mesh_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_spacing -pitch $mesh_strap_pitch \
  -offset $mesh_offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cgp_quadrant}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name lookup -voltage_domains CORE -macro -cells {fakeram_256x64} -halo $macro_halo
add_pdn_connect -grid lookup -layers {M4 M5}

pdngen

# south pins: trace links in quadrant order from west to east, clk and rst_n on the spine's centre line
set centre [expr {$die_x1 / 2}]
set clock_gap [dbu $clock_pin_gap]
set group_gap [dbu $pin_group_gap]
set west_links [concat [ports_of {trace0_valid trace0_ready trace0_data}] [ports_of {trace1_valid trace1_ready trace1_data}]]
set east_links [concat [ports_of {trace2_valid trace2_ready trace2_data}] [ports_of {trace3_valid trace3_ready trace3_data}]]
set link_width [expr {$centre - $clock_gap - $spine_x0 - [dbu $macro_halo] - $group_gap}]
set trace_step [expr {$link_width / [llength $west_links]}]
if {$trace_step < [dbu $min_pin_step]} {
  error "the spine leaves [microns $trace_step] um a trace pin"
}

set link_ports {}
foreach link {0 1 2 3} {
  lappend link_ports [ports_of [list trace${link}_valid trace${link}_ready trace${link}_data]]
}
set position [expr {$spine_x0 + [dbu $macro_halo]}]
set position [place_pin_row [lindex $link_ports 0] south $position [expr {$centre - $clock_gap}] $trace_pin_layers $trace_step]
place_pin_row [lindex $link_ports 1] south [expr {$position + $group_gap}] [expr {$centre - $clock_gap}] $trace_pin_layers $trace_step
set position [place_pin_row [lindex $link_ports 2] south [expr {$centre + $clock_gap}] [expr {$spine_x1 - [dbu $macro_halo]}] $trace_pin_layers $trace_step]
place_pin_row [lindex $link_ports 3] south [expr {$position + $group_gap}] [expr {$spine_x1 - [dbu $macro_halo]}] $trace_pin_layers $trace_step
place_pin_row {clk rst_n} south [expr {$centre - [dbu 0.2]}] [expr {$centre + [dbu 0.4]}] [lindex $trace_pin_layers 0] [dbu 0.2]

# north pins: each side's scan chains above its own column, AXI4-Lite and the TAP in the middle
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 64} {incr chain} {
  if {($chain / 16) % 2 == 0} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set axi_ports [ports_of {aclk aresetn s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready
  s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready
  s_axil_araddr s_axil_arprot s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready}]
set tap_ports [ports_of {tck trst_n tms tdi tdo tdo_en}]
set north_ports [concat $west_scan [ports_of {test_mode scan_en}] $axi_ports $tap_ports $east_scan]
set north_x0 [expr {$spine_x0 + [dbu $macro_halo]}]
set north_x1 [expr {$spine_x1 - [dbu $macro_halo]}]
set north_step [expr {($north_x1 - $north_x0) / [llength $north_ports]}]
if {$north_step < [dbu $min_pin_step]} {
  error "the spine leaves [microns $north_step] um a north pin"
}
place_pin_row $north_ports north $north_x0 $north_x1 $north_pin_layers $north_step
