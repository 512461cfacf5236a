source [file join [file dirname [info script]] init.tcl]

load_libraries
read_verilog [flow_env FLOW_NETLIST]
link_design $design_name
bind_block
load_constraints

source [file join $flow_root flow $block_name floorplan.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

check_all_pins_placed
save_stage 1_floorplan
if {[info exists abstract_view] && $abstract_view} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design_name.lef]
}
