source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

# Hold repair at the fast corner, one mode a session. With both corners loaded
# the sensor clock takes the slow corner's latency up to its divider at the
# fast corner too, and the repair after the tree padded the sensor registers'
# inputs with 569 buffers for misses that sign-off never sees (run R3).
set stage [setting_from_env VAM_HOLD_STAGE cts]
set mode [setting_from_env VAM_HOLD_MODE func]
set input_db [setting_from_env VAM_HOLD_INPUT $build_dir/${stage}_setup.odb]
set output_db [setting_from_env VAM_HOLD_OUTPUT $build_dir/${stage}_$mode.odb]
set hold_margin [dict get {cts 15 grt 10} $stage]

read_db $input_db
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach lib $fast_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set ::clock_tree_built 1
set sdc_file $project_dir/constraints/$mode.sdc
read_constraints
check_constrained
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the sensor registers: every register behind the sensor clock mux
set clock_nets [get_nets -of_objects [get_pins u_sensor/u_mux/u_mux/Y]]
set sensor_registers {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend clock_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sensor_registers $cell
    }
  }
}
if {[llength $sensor_registers] == 0} {
  error "no registers behind the sensor clock mux"
}
set sensor_data_pins [get_pins -of_objects $sensor_registers -filter "direction == input"]

proc estimate {} {
  if {$::stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
proc report_hold {label} {
  set sensor_worst 1e30
  foreach pin $::sensor_data_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $sensor_worst} {
      set sensor_worst $slack
    }
  }
  puts [format "%s: %s mode, fast corner: hold %.1f ps, sensor registers' hold %.1f ps, setup %.1f ps" \
    $label $::mode [sta::worst_slack -min] $sensor_worst [sta::worst_slack -max]]
}

# An incremental route started from the guides in the database ended in
# congestion (GRT-0116), so the global route is run again first.
if {$stage eq "grt"} {
  set_global_routing_layer_adjustment $signal_layers $grt_layer_adjustment
  global_route -congestion_iterations 50
  global_route -start_incremental
}
estimate

# The SDC takes its port budgets from the register nearest the mean clock
# arrival, picked as it is read. Picked before the parasitics, that register
# sat 14 ps above the fast corner's mean in run R7 and 18 ps below it in R8,
# and R8's repair then padded 212 more input paths. It is read again here,
# and the slack read at once after it was stale (-1,450 ps of setup).
read_constraints
estimate
report_hold "before the repair"
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
estimate
detailed_placement
if {$stage eq "grt"} {
  global_route -end_incremental
}
estimate
report_hold "after the repair"
puts "hold buffers, $mode mode: [expr {[llength [$block getInsts]] - $cells_before}]"
check_placement -verbose
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/${stage}_hold_$mode.rpt
write_db $output_db
