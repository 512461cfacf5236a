source [file join [file dirname [info script]] init.tcl]

# one corner a session, because with several loaded the fast view takes the slow clock-to-output
set corner [flow_env FLOW_CORNERS]
set view_dir [file normalize [flow_env FLOW_VIEWS]]
file mkdir $view_dir

# the clock port gets no driving cell, since it would enter every arc of the view
set port_drivers 0
set ::clock_tree_built 1
load_libraries
read_db [file join [file normalize [flow_env FLOW_LAYOUT]] final.odb]
bind_block
load_constraints
set_propagated_clock [all_clocks]
read_spef [file join [file normalize [flow_env FLOW_LAYOUT]] final.spef]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name -corner $corner \
  [file join $view_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}
