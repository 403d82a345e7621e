# a router report with markers must stop the ECO stage, unless the run keeps them
source [file join [file dirname [info script]] .. .. flow router_markers.tcl]

set keep [expr {[info exists ::env(VAM_ECO_KEEP_MARKERS)] && $::env(VAM_ECO_KEEP_MARKERS) eq "1"}]
if {[catch {check_router_markers [file join [file dirname [info script]] eco_drc_markers.rpt] $keep} message]} {
  puts "stopped: $message"
  exit 1
}
