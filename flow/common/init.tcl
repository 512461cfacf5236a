set ::flow_root [file normalize [file join [file dirname [info script]] .. ..]]

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set ::block_name [flow_env FLOW_BLOCK]
set ::results [file normalize [flow_env FLOW_RESULTS]]
set ::reports [file join $::results reports]
set ::platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME] platforms asap7]]
file mkdir $::results $::reports

set_thread_count [flow_env FLOW_THREADS 4]

source [file join $::flow_root flow common procs.tcl]
source [file join $::flow_root flow common platform.tcl]
source [file join $::flow_root flow $::block_name setup.tcl]
