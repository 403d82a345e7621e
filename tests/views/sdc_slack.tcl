source [file join [file dirname [info script]] flat_session.tcl]

# worst slack and the slack at every port under one SDC, as sign-off reads it
set sdc [required_file VIEWS_SDC]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set output [open $::env(VIEWS_OUT) w]
puts $output "# mode $mode, corner $corner, [file tail $sdc]"
puts $output "worst\tsetup\tall\t[format %.4f [worst_slack -max]]"
puts $output "worst\thold\tall\t[format %.4f [worst_slack -min]]"
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {setup hold} property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      puts $output "port\t$side\t[get_full_name $port]\t[format %.4f $slack]"
    }
  }
}
puts $output "# complete"
close $output
puts "wrote $::env(VIEWS_OUT)"
