source [file join [file dirname [info script]] init.tcl]

set mode [flow_env HANDOFF_MODE]
set layout_dir [file normalize [flow_env FLOW_LAYOUT]]
set handoff_dir [file normalize [flow_env HANDOFF_DIR]]
file mkdir $handoff_dir

# the mode's constraints read as sign-off reads them, after the parasitics, so that each port budget
# takes its reference register from the routed tree. The slow and fast corners are loaded together,
# so the register picked is the one nearest the mean clock arrival at both.
set ::clock_tree_built 1
load_libraries
read_db [file join $layout_dir final.odb]
bind_block
read_spef [file join $layout_dir final.spef]
read_sdc [file join $::flow_root constraints $::block_name $mode.sdc]
set_propagated_clock [all_clocks]

set sdc_file [file join $handoff_dir ${design_name}_$mode.sdc]
write_sdc -no_timestamp -digits 4 $sdc_file

# the driving cell is named without the slow library, as in the source, so that the file serves every corner
set stream [open $sdc_file]
set text [read $stream]
close $stream
set stream [open $sdc_file w]
puts -nonewline $stream [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $stream
