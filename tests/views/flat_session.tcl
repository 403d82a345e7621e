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

# flat design at one corner
set corner [setting_from_env VIEWS_CORNER slow]
set top [setting_from_env VIEWS_TOP $design]
set netlist [required_file VIEWS_NETLIST]
set spef [required_file VIEWS_SPEF]
# In OpenROAD the netlist goes into a database, so the LEFs come first. The
# port budgets then skip the macros' clock pins as sign-off does.
if {[info commands ord::get_db] ne ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
read_corner_libraries $corner
read_verilog $netlist
link_design $top
read_spef $spef

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}
