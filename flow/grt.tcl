source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

set cts_db $build_dir/cts.odb
set grt_db $build_dir/grt_setup.odb

read_stage_db $cts_db
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set ::clock_tree_built 1
read_constraints
check_constrained
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# global routing
set_global_routing_layer_adjustment $signal_layers $grt_layer_adjustment
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# port budgets from the register nearest the mean arrival with routed wires
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with the routed wires; hold follows at the fast corner alone
set grt_setup_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
estimate_parasitics -global_routing
trim_slvt
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_incremental.rpt
global_connect
check_placement -verbose

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/grt_setup.rpt
set report [open $build_dir/reports/grt.rpt w]
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $report "cells $cells"
puts $report "slvt_share_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]"
# hold at the fast corner is read in the hold sessions that follow
puts $report "func_setup_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -max]]"
puts $report "func_hold_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -min]]"
close $report
puts [read [set report [open $build_dir/reports/grt.rpt]]]
close $report

write_db $grt_db
