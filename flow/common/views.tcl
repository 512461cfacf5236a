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

# Insertion from the clock pin to the flops at SS, for the level above to place its own registers against.
# The pin has no driver here, so each row gives the insertion at one slew on the pin, and the level above
# reads it at the slew of its own trunk. A flop counts midway between its early and late arrival.
if {$corner eq "slow"} {
  set flop_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![get_property $inst is_macro] && ![get_property $inst is_memory] && ![get_property $inst is_clock_gate]} {
      lappend flop_pins $pin
    }
  }
  if {[llength $flop_pins] == 0} {
    error "no flop clock pin in $design_name"
  }
  set figures [open [file join $view_dir ${design_name}_clock.txt] w]
  puts $figures "# $design_name clock pin to [llength $flop_pins] flops at $corner, in ps"
  puts $figures "# pin_slew earliest mean latest"
  foreach slew {0 20 40 60} {
    set_input_transition $slew [get_ports clk]
    set arrivals [lmap pin $flop_pins {
      expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }]
    puts $figures [format "%d %.1f %.1f %.1f" $slew [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $figures
}
