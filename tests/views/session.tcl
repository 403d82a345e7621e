# the flow's library lists, read in OpenSTA or OpenROAD
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set views_dir [file dirname [file normalize [info script]]]
source [file join $views_dir .. .. flow settings.tcl]
source [file join $flow_dir handoff_libs.tcl]

proc required_file {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL missing $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    exit 1
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

set corner [setting_from_env VIEWS_CORNER slow]
set mode [setting_from_env VIEWS_MODE func]
set top [setting_from_env VIEWS_TOP $design]
