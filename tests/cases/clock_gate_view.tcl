# a clock gate view with one arc too few must stop the flow's library setup
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set source $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set broken $build_dir/clock_gate_view_case/[file tail $source]
file mkdir [file dirname $broken]
set text [read [set file [open $source]]]
close $file
set first [string first {when : "(ENA) + (!ENA * SE)";} $text]
set text [string replace $text $first [expr {$first + 28}] ""]
set file [open $broken w]
puts -nonewline $file $text
close $file

if {[catch {clock_gate_view $broken} message]} {
  puts "stopped: $message"
  exit 1
}
puts "clock gate view written from a view with a missing arc condition"
