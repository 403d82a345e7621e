source [file join [file dirname [info script]] flat_session.tcl]
source [file join $flow_dir output_arrivals.tcl]

# the fixture's timing model, written as the flow writes the block's
set sdc [required_file VIEWS_SDC]
set boundary {set_driving_cell set_load}
foreach command $boundary {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command $boundary {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_OUT)
unset_timing_derate
write_output_arrivals $::env(VIEWS_ARRIVALS) $mode $corner
