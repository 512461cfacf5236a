source [file join [file dirname [info script]] init.tcl]

# one corner a session, because with several loaded the fast view takes the slow clock-to-output
set corner [flow_env FLOW_CORNERS]
set layout_dir [file normalize [flow_env FLOW_LAYOUT]]
set handoff_dir [file normalize [flow_env HANDOFF_DIR]]
file mkdir $handoff_dir

# clock ports get no driving cell, since write_timing_model would count it into every arc.
# The partition's constraints leave out every driver when port_drivers is 0; the top's name
# their drivers unconditionally, so the clock ports are taken out of each set_driving_cell.
set port_drivers 0
set clock_ports {clk aclk tck}
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set objects [lindex $args end]
  set kept [lmap object $objects {
    if {[get_full_name $object] in $::clock_ports} continue
    set object
  }]
  if {[llength $kept] > 0} {
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $kept
  }
}

set ::clock_tree_built 1
load_libraries
read_db [file join $layout_dir final.odb]
bind_block
load_constraints
set_propagated_clock [all_clocks]
read_spef [file join $layout_dir final.spef]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name -corner $corner \
  [file join $handoff_dir ${design_name}_$corner.lib]

# every layer that the level uses is closed to the parent except at the pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design_name.lef]
}
