source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# area after scan insertion
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $scan_equivalents $base]} {
    set scan_master [$db findMaster [dict get $scan_equivalents $base]_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}
set placed_cell_area [expr {$cell_area * (1.0 + $repair_growth) + $scan_growth}]
set core_area [expr {($placed_cell_area + $macro_area) / ($target_utilization - $tap_share)}]

# outline, long side east-west
set core_width [expr {$outline_grid * round(sqrt($core_area * $aspect_ratio) / $outline_grid)}]
set core_height [expr {$outline_grid * round($core_area / $core_width / $outline_grid)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macros by master and instance path
set map_macros {}
set count_macros {}
set sensor {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram_256x128" && [regexp {u_bank(\d)/(?:[^/]*[.])?u_ram(\d)/u_macro$} $name -> bank way_pair]} {
    dict set map_macros $bank $way_pair $inst
  } elseif {$master_name eq "fakeregfile_128x64" && [regexp {u_count/(?:[^/]*[.])?u_ram(\d)/u_macro$} $name -> index]} {
    dict set count_macros $index $inst
  } elseif {$master_name eq "thermal_droop_sensor"} {
    lappend sensor $inst
  }
}
set map_count [llength [concat {*}[dict values $map_macros]]]
if {$map_count != 32 || [dict size $count_macros] != 8 || [llength $sensor] != 1} {
  error "expected 16 map macros, 8 count macros and one sensor, found [expr {$map_count / 2}], [dict size $count_macros], [llength $sensor]"
}

set map_master [$db findMaster fakeram_256x128]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set count_master [$db findMaster fakeregfile_128x64]
set count_width [expr {double([$count_master getWidth]) / $dbu}]
set count_height [expr {double([$count_master getHeight]) / $dbu}]
set sensor_master [[lindex $sensor 0] getMaster]
set sensor_width [expr {double([$sensor_master getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor_master getHeight]) / $dbu}]

set site_width 0.054
proc snap_up {value} {
  return [expr {$::site_width * ceil($value / $::site_width - 1e-6)}]
}
proc snap_down {value} {
  return [expr {$::site_width * floor($value / $::site_width + 1e-6)}]
}

# a row of four macros in two facing pairs: the left macro of each pair is
# mirrored so that the pins of both face the channel between them
proc macro_row_offsets {width channel} {
  set second [snap_up [expr {$width + $channel}]]
  set third [snap_up [expr {$second + $width}]]
  set fourth [snap_up [expr {$third + $width + $channel}]]
  return [list 0.0 $second $third $fourth]
}
set map_offsets [macro_row_offsets $map_width $bank_channel]
set bank_width [expr {[lindex $map_offsets 3] + $map_width}]
set count_offsets [macro_row_offsets $count_width $count_channel]
set count_row_width [expr {[lindex $count_offsets 3] + $count_width}]
set orientations {MY R0 MY R0}

set bus_channel_ly [expr {$core_ly + $map_height}]
set bus_channel_uy [expr {$core_uy - $map_height}]
set bus_channel [expr {$bus_channel_uy - $bus_channel_ly}]
set center_lx [expr {$core_lx + $bank_width}]
set center_ux [expr {$core_ux - [snap_up $bank_width]}]
set center_column [expr {$center_ux - $center_lx}]
if {$bus_channel < $min_bus_channel} {
  error "bus channel of [format %.2f $bus_channel] um is under $min_bus_channel um"
}
if {$center_column < $count_row_width + 2 * $count_channel} {
  error "center column of [format %.2f $center_column] um cannot take the count macros"
}

# map banks: 0 and 1 on the north edge, 2 and 3 on the south edge
set bank_origins [dict create \
  0 [list $core_lx [expr {$core_uy - $map_height}]] \
  1 [list [snap_down [expr {$core_ux - $bank_width}]] [expr {$core_uy - $map_height}]] \
  2 [list $core_lx $core_ly] \
  3 [list [snap_down [expr {$core_ux - $bank_width}]] $core_ly]]
dict for {bank origin} $bank_origins {
  lassign $origin x y
  foreach index {0 1 2 3} offset $map_offsets orientation $orientations {
    set inst [dict get $map_macros $bank $index]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] $y] -orientation $orientation
  }
}

# count macros above and below the bus channel, centered in the center column
set count_x [snap_down [expr {($center_lx + $center_ux - $count_row_width) / 2.0}]]
foreach index {0 1 2 3 4 5 6 7} {
  set position [expr {$index % 4}]
  if {$index < 4} {
    set y $bus_channel_uy
  } else {
    set y [expr {$bus_channel_ly - $count_height}]
  }
  set x [expr {$count_x + [lindex $count_offsets $position]}]
  place_macro -macro_name [[dict get $count_macros $index] getName] -location [list $x $y] -orientation [lindex $orientations $position]
}

# sensor at the center of the outline
set sensor [lindex $sensor 0]
set sensor_x [snap_down [expr {($die_width - $sensor_width) / 2.0}]]
set sensor_y [expr {0.048 * round(($die_height - $sensor_height) / 2.0 / 0.048)}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# keep-outs: the sensor halo and the gaps between back-to-back macros
set sensor_box [$sensor getBBox]
set keepout_lx [expr {[$sensor_box xMin] / double($dbu) - $sensor_keepout}]
set keepout_ly [expr {[$sensor_box yMin] / double($dbu) - $sensor_keepout}]
set keepout_ux [expr {[$sensor_box xMax] / double($dbu) + $sensor_keepout}]
set keepout_uy [expr {[$sensor_box yMax] / double($dbu) + $sensor_keepout}]
create_blockage -region [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy]
set keepout_dbu [expr {round($sensor_keepout * $dbu)}]
odb::dbBox_create $sensor $keepout_dbu $keepout_dbu $keepout_dbu $keepout_dbu

proc block_gap {left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set gap_lx [expr {[$left_box xMax] / double($::dbu)}]
  set gap_ux [expr {[$right_box xMin] / double($::dbu)}]
  if {$gap_ux > $gap_lx} {
    create_blockage -region [list $gap_lx [expr {[$left_box yMin] / double($::dbu)}] \
      $gap_ux [expr {[$left_box yMax] / double($::dbu)}]]
  }
}
foreach bank {0 1 2 3} {
  block_gap [dict get $map_macros $bank 1] [dict get $map_macros $bank 2]
}
block_gap [dict get $count_macros 1] [dict get $count_macros 2]
block_gap [dict get $count_macros 5] [dict get $count_macros 6]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# north pins, grouped by interface, clock and reset at the center
set north_groups [list \
  [concat [get_ports {rel_valid rel_ready rel_lba* rel_old* rel_new* rel_tag*}]] \
  [concat [get_ports {host_valid host_ready host_cmd*}]] \
  [concat [get_ports {clk rst_n}]] \
  [concat [get_ports {seg_valid seg_ready seg_id*}]] \
  [concat [get_ports {cpl_valid cpl_ready cpl_kind* cpl_tag* cpl_loc*}]] \
  [concat [get_ports {vic_valid vic_ready vic_seg* vic_count*}]] \
  [concat [get_ports {sns_valid sns_mode sns_data*}]]]
set south_groups [list \
  [concat [get_ports {miss_valid miss_ready miss_kind miss_lba* miss_old* miss_new* miss_tag*}]] \
  [concat [get_ports {wb_valid wb_ready wb_lba* wb_loc*}]] \
  [concat [get_ports {test_mode scan_en scan_in* scan_out*}]] \
  [concat [get_ports {rls_valid rls_ready rls_kind* rls_tag* rls_old* rls_new*}]]]

# each group takes a share of the center column's span in proportion to its pins
proc constrain_edge {edge groups lx ux} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set x $lx
  foreach group $groups {
    set next [expr {$x + ($ux - $lx) * [llength $group] / double($total)}]
    set_io_pin_constraint -region $edge:[format %.3f $x]-[format %.3f $next] -pin_names $group
    set x $next
  }
}
set pin_lx [expr {$center_lx + 1.0}]
set pin_ux [expr {$center_ux - 1.0}]
constrain_edge top [lrange $north_groups 0 1] $pin_lx [expr {$die_width / 2.0 - 0.5}]
set_io_pin_constraint -region top:[format %.3f [expr {$die_width / 2.0 - 0.5}]]-[format %.3f [expr {$die_width / 2.0 + 0.5}]] \
  -pin_names [lindex $north_groups 2]
constrain_edge top [lrange $north_groups 3 end] [expr {$die_width / 2.0 + 0.5}] $pin_ux
constrain_edge bottom $south_groups $pin_lx $pin_ux

# bus pins face each other across the block, even bits on M4 and odd bits on M6
# The M4 pins take every other track. On every track the router could not
# reach them: 1,034 markers stayed at the pins after eleven passes (M4 spacing
# and rectangles, M5 end-of-line keep-outs of the vias onto them).
set bus_ly [expr {$bus_channel_ly + 1.0}]
set bus_m4_pitch 0.192
set bus_m6_pitch 0.128
for {set bit 0} {$bit < 288} {incr bit} {
  if {$bit % 2 == 0} {
    set layer M4
    set y [expr {$bus_ly + ($bit / 2) * $bus_m4_pitch}]
  } else {
    set layer M6
    set y [expr {$bus_ly + ($bit / 2) * $bus_m6_pitch}]
  }
  place_pin -pin_name bus_in_data\[$bit\] -layer $layer -location [list 0 $y] -pin_size {0.096 0.032} -force_to_die_boundary
  place_pin -pin_name bus_out_data\[$bit\] -layer $layer -location [list $die_width $y] -pin_size {0.096 0.032} -force_to_die_boundary
}
set bus_uy [expr {$bus_ly + 144 * max($bus_m4_pitch, $bus_m6_pitch)}]
place_pin -pin_name bus_in_valid -layer M4 -location [list 0 $bus_uy] -pin_size {0.096 0.032} -force_to_die_boundary
place_pin -pin_name bus_out_valid -layer M4 -location [list $die_width $bus_uy] -pin_size {0.096 0.032} -force_to_die_boundary

# register interface above the bus pins on the west edge
set_io_pin_constraint -region left:[format %.3f [expr {$bus_uy + 0.5}]]-[format %.3f [expr {$bus_channel_uy - 0.5}]] \
  -pin_names [concat [get_ports {axi_*}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5}

# outline report
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set report [open $build_dir/reports/floorplan.rpt w]
puts $report "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "core_area_um2 [format %.1f [expr {$core_width * $core_height}]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "flops $flop_count"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "repair_allowance_um2 [format %.1f [expr {$cell_area * $repair_growth}]]"
puts $report "tap_area_um2 [format %.1f $tap_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_floorplan_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "utilization_expected_placed_pct [format %.2f [expr {100.0 * ($placed_cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "bank_width_um [format %.3f $bank_width]"
puts $report "bank_channel_um [format %.3f [expr {[lindex $map_offsets 1] - $map_width}]]"
puts $report "bank_back_gap_um [format %.3f [expr {[lindex $map_offsets 2] - [lindex $map_offsets 1] - $map_width}]]"
puts $report "count_channel_um [format %.3f [expr {[lindex $count_offsets 1] - $count_width}]]"
puts $report "center_column_um [format %.3f $center_column]"
puts $report "bus_channel_um [format %.3f $bus_channel]"
puts $report "sensor_center_um [format %.3f [expr {$sensor_x + $sensor_width / 2.0}]] [format %.3f [expr {$sensor_y + $sensor_height / 2.0}]]"
close $report
puts [read [set report [open $build_dir/reports/floorplan.rpt]]]
close $report

write_db $floorplan_db
