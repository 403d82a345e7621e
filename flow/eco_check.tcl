source [file join [file dirname [info script]] settings.tcl]

# The router's checker, in areas around the nets that the ECO routed. It runs
# in a session of its own, since within the routing session it would read the
# router's copy of the design, with the fixed nets as special wires.
read_db $::env(VAM_ECO_CHECK_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $::env(VAM_ECO_CHECK_REPORT)
set part $report.part

# One call over a large area held 9.2 GB at 4 threads, since the checker
# builds all its tiles before it runs them, so the areas go in pieces.
set step [expr {24 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set pieces {}
foreach area $::env(VAM_ECO_CHECK_AREAS) {
  lassign $area x0 y0 x1 y1
  for {set x $x0} {$x < $x1} {incr x $step} {
    for {set y $y0} {$y < $y1} {incr y $step} {
      lappend pieces [list $x $y [expr {min($x + $step, $x1)}] [expr {min($y + $step, $y1)}]]
    }
  }
}
puts "check areas: [llength $::env(VAM_ECO_CHECK_AREAS)], pieces: [llength $pieces]"

set out [open $report w]
foreach area $pieces {
  file delete -force $part
  drt::check_drc -box $area -output_file $part
  set file [open $part]
  puts -nonewline $out [read $file]
  close $file
}
close $out
file delete $part
