source [file join [file dirname [info script]] settings.tcl]

read_db $floorplan_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sensor [lindex [get_cells -hierarchical -filter "ref_name == thermal_droop_sensor"] 0]
set sensor_inst [$block findInst [get_full_name $sensor]]
set sensor_box [$sensor_inst getBBox]
set center_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set center_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# supply nets
set vdds [odb::dbNet_create $block VDDS]
$vdds setSpecial
$vdds setSigType POWER
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# the sensor rail is built as part of VDD and split off below, so that the
# grid generator places the whole via stack down to the sensor's pins
add_global_connection -net VDD -inst_pattern [string map {/ \\/} [$sensor_inst getName]] -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump lattice: VDD and VSS bumps on 50 um lattices offset by 25 um, the two
# VDD sites beside the center given to the sensor rail
set bump_pitch 50.0
set strap_width_top 1.6
set vdd_column_x [expr {$center_x + 25.0}]
set vdd_row_y $center_y
set m9_offset [expr {fmod($vdd_column_x - $core_lx, $bump_pitch)}]
set m8_offset [expr {fmod($vdd_row_y - $core_ly, $bump_pitch)}]

# M7 straps in pairs 5.4 um apart, one pair across the sensor
set m7_width 0.544
set m7_pitch 10.8
set m7_offset [expr {fmod($center_x - 2.7 - $core_lx, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {5.4 - $m7_width}] -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $bump_pitch \
  -spacing [expr {25.0 - $strap_width_top}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $bump_pitch \
  -spacing [expr {25.0 - $strap_width_top}] -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins on M4 join the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# sensor pins on M6 join the M7 straps
define_pdn_grid -name sensor -macro -instances [list [$sensor_inst getName]] -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078

pdngen

# sensor rail window over the sensor and the two VDD bumps beside the center.
# The upper VDD mesh there becomes VDDS, 1 um clear of the VDD mesh around it.
# The window's sides lie on VSS straps of M7, so no VDD strap is split lengthwise.
set bump_pad 16.0
set window_gap 1.0
set window_reach [expr {25.0 + $bump_pad / 2.0 + $window_gap}]
set window_half_height 12.5
set window_left [expr {$center_x + 2.7 - $m7_pitch * ceil(($window_reach + 2.7) / $m7_pitch)}]
set window_right [expr {$center_x + 2.7 + $m7_pitch * ceil(($window_reach - 2.7) / $m7_pitch)}]
set window [list \
  [expr {round($window_left * $dbu)}] \
  [expr {round(($center_y - $window_half_height) * $dbu)}] \
  [expr {round($window_right * $dbu)}] \
  [expr {round(($center_y + $window_half_height) * $dbu)}]]
set gap [expr {round($window_gap * $dbu)}]
lassign $window window_lx window_ly window_ux window_uy
set outer [list [expr {$window_lx - $gap}] [expr {$window_ly - $gap}] [expr {$window_ux + $gap}] [expr {$window_uy + $gap}]]

proc box_overlaps {box area} {
  lassign $area lx ly ux uy
  return [expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}]
}
proc box_inside {box area} {
  lassign $area lx ly ux uy
  return [expr {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy}]
}
proc pieces_outside {box area} {
  lassign $area lx ly ux uy
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set pieces {}
  if {$x0 < $lx} { lappend pieces [list $x0 $y0 [expr {min($x1, $lx)}] $y1] }
  if {$x1 > $ux} { lappend pieces [list [expr {max($x0, $ux)}] $y0 $x1 $y1] }
  set cx0 [expr {max($x0, $lx)}]
  set cx1 [expr {min($x1, $ux)}]
  if {$cx1 > $cx0} {
    if {$y0 < $ly} { lappend pieces [list $cx0 $y0 $cx1 [expr {min($y1, $ly)}]] }
    if {$y1 > $uy} { lappend pieces [list $cx0 [expr {max($y0, $uy)}] $cx1 $y1] }
  }
  return $pieces
}
proc piece_inside {box area} {
  lassign $area lx ly ux uy
  return [list [expr {max([$box xMin], $lx)}] [expr {max([$box yMin], $ly)}] \
    [expr {min([$box xMax], $ux)}] [expr {min([$box yMax], $uy)}]]
}

set sensor_rail_pins {}
foreach geometry [[$sensor_inst findITerm VDDS] getGeometries] {
  set rect [lindex $geometry 1]
  lappend sensor_rail_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc on_sensor_rail_pin {box} {
  foreach pin $::sensor_rail_pins {
    if {[box_overlaps $box $pin]} {
      return 1
    }
  }
  return 0
}

set vdd [$block findNet VDD]
set vdds_wire [odb::dbSWire_create $vdds ROUTED]
set upper_layers {M7 M8 M9}
set window_boxes {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[box_overlaps $box $outer]} {
      lappend window_boxes [list $swire $box]
    }
  }
}
foreach entry $window_boxes {
  lassign $entry swire box
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {[[$via getBottomLayer] getName] ni {M6 M7 M8}} {
      continue
    }
    if {[box_inside $box $window] && ([[$via getBottomLayer] getName] ne "M6" || [on_sensor_rail_pin $box])} {
      lassign [$box getViaXY] x y
      odb::dbSBox_create $vdds_wire $via $x $y STRIPE
    }
    odb::dbSBox_destroy $box
    continue
  }
  set layer [$box getTechLayer]
  if {[$layer getName] ni $upper_layers} {
    continue
  }
  foreach piece [pieces_outside $box $outer] {
    odb::dbSBox_create $swire $layer {*}$piece STRIPE
  }
  odb::dbSBox_create $vdds_wire $layer {*}[piece_inside $box $window] STRIPE
  odb::dbSBox_destroy $box
}

# block pins follow the split on M9
set vdd_pin [$block findBTerm VDD]
set vdds_pin [odb::dbBTerm_create $vdds VDDS]
$vdds_pin setSigType POWER
$vdds_pin setIoType INOUT
set vdds_bpin [odb::dbBPin_create $vdds_pin]
foreach bpin [$vdd_pin getBPins] {
  set kept {}
  set moved {}
  foreach box [$bpin getBoxes] {
    if {[box_overlaps $box $outer]} {
      foreach piece [pieces_outside $box $outer] {
        lappend kept [list [$box getTechLayer] $piece]
      }
      lappend moved [list [$box getTechLayer] [piece_inside $box $window]]
    } else {
      lappend kept [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[llength $moved] == 0} {
    continue
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $vdd_pin]
  foreach shape $kept {
    odb::dbBox_create $bpin [lindex $shape 0] {*}[lindex $shape 1]
  }
  $bpin setPlacementStatus FIRM
  foreach shape $moved {
    odb::dbBox_create $vdds_bpin [lindex $shape 0] {*}[lindex $shape 1]
  }
}
$vdds_bpin setPlacementStatus FIRM

# the sensor rail pin moves to its own net for good
clear_global_connect
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern [string map {/ \\/} [$sensor_inst getName]] -pin_pattern {^VDDS$} -power
global_connect -force

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDS

# bump footprints on the M9 straps, for the drop analysis
# The strap pattern starts with VDD, so a VSS site west of the first VDD strap has no strap and no source.
set m9_straps {}
foreach net_name {VDD VSS VDDS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc on_m9_strap {net_name x y} {
  set x [expr {$x * $::dbu}]
  set y [expr {$y * $::dbu}]
  foreach box [dict get $::m9_straps $net_name] {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}
set report [open $build_dir/reports/pdn_sources.rpt w]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
foreach net {VDD VSS} x_start [list [expr {$center_x + 25.0}] $center_x] y_start [list $center_y [expr {$center_y + 25.0}]] {
  set x [expr {$x_start - $bump_pitch * floor($x_start / $bump_pitch)}]
  for {} {$x < $die_ux} {set x [expr {$x + $bump_pitch}]} {
    set y [expr {$y_start - $bump_pitch * floor($y_start / $bump_pitch)}]
    for {} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
      set rail $net
      if {$net eq "VDD" && abs($y - $center_y) < 1.0 && abs(abs($x - $center_x) - 25.0) < 1.0} {
        set rail VDDS
      }
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y > 1.0 && $point_y < $die_uy - 1.0 && [on_m9_strap $rail $x $point_y]} {
          puts $report [format "%s M9 %.3f %.3f" $rail $x $point_y]
        }
      }
    }
  }
}
close $report

write_db $pdn_db
