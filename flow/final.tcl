source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/router_markers.tcl

set eco_db $build_dir/eco.odb
set final_db $build_dir/final.odb

read_stage_db $eco_db
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
check_supply_separation

# final views, written before extraction, which drops the router's patches
write_db $final_db
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_verilog $build_dir/final_physical.v

# antennas, and the markers that the ECO routing left, which only
# ECO_KEEP_MARKERS=1 lets through to this stage
check_antennas -report_file $build_dir/reports/antenna.rpt
set markers [llength [read_router_markers $build_dir/reports/eco_drc.rpt]]
if {$markers > 0} {
  set router_check "FAIL $markers markers kept by the ECO stage (ECO_KEEP_MARKERS=1)"
} else {
  set router_check PASS
}

# extracted timing at the slow corner; the fast corner's figures belong to
# sessions of their own (the ECO stage and sign-off), since with both corners
# loaded the sensor clock takes the slow latency at the fast corner too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_setup.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_hold.rpt
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt

# figures
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set report [open $build_dir/reports/final.rpt w]
puts $report "die_um [format {%.2f x %.2f} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]"
puts $report "core_um [format {%.2f x %.2f} [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "slvt_share_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]"
puts $report "router_markers $markers"
puts $report "router_check $router_check"
puts $report "func_setup_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -max]]"
puts $report "func_hold_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -min]]"
close $report
puts [read [set report [open $build_dir/reports/final.rpt]]]
close $report
