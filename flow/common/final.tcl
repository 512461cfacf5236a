source [file join [file dirname [info script]] init.tcl]

set ::clock_tree_built 1
read_stage 5b_eco
set_propagated_clock [all_clocks]

# fillers close the rows; they carry no metal above the rails, so the routes stay as they are
filler_placement $filler_masters
global_connect
check_placement

set layout_dir [file normalize [flow_env FLOW_LAYOUT]]
file mkdir $layout_dir
write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] [file join $layout_dir final.v]

# extracted parasitics, one set serves every corner of the kit; the timer takes them from the file
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $layout_dir final.spef]
read_spef [file join $layout_dir final.spef]

set timing_report [file join $reports final_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
foreach corner {slow fast} {
  foreach side {max min} {
    # the worst slack of every path group at this corner
    with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only -digits 3}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
    set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
    set line "$corner [dict get {max setup min hold} $side] slack $worst ps"
    puts $line
    set stream [open $timing_report a]
    puts $stream $line
    close $stream
  }
}
report_worst_slack -max -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_tns -min -digits 3 >> $timing_report
report_design_area >> $timing_report
