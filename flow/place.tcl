source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

read_stage_db $scan_db
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
read_constraints
check_constrained
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# one tie cell beside each load, placed from the scan stage's placement
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie_high_cell/H] 0]

# global placement
buffer_ports
global_placement -timing_driven -density $place_density

# electrical repair
# Both modes hold scan_en and test_mode constant, and the repair leaves a
# constant net as it is: in the trial run of the first closing commit scan_en
# reached 12,151 pins from one port buffer. The case analysis is lifted for
# the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_fanout

estimate_parasitics -placement
trim_slvt

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS VDDS} {
  check_power_grid -net $net
}

# macros stay where the floorplan put them, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is moved or outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "macros [[lindex $macros $i] getName] and [$other getName] overlap"
    }
  }
}

# timing at the slow corner
estimate_parasitics -placement
set report_file $build_dir/reports/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area

# utilization and threshold mix
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    dict incr unit_cells $unit
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build_dir/reports/place.rpt w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "tap_area_um2 [format %.1f $tap_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts $report "slvt_share_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]"
puts $report "setup_wns_slow_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max]]"

# functional mode as sign-off holds it, with the test inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts $report "func_setup_wns_slow_ps [format %.1f [sta::worst_slack -max]]"
puts $report "func_setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max]]"
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_timing_func.rpt
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report "cells_$unit [dict get $unit_cells $unit]"
}
close $report
puts [read [set report [open $build_dir/reports/place.rpt]]]
close $report

write_db $place_db
