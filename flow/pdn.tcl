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
set bump_pad 16.0
set vdd_column_x [expr {$center_x + 25.0}]
set vdd_row_y $center_y

# M8 and M9 carry no signals, so both are covered with alternating VDD and VSS
# straps. M9 is as thin as M7, and with one strap a net under each bump the drop
# across the mesh was 4.7%. Ten pairs to a bump pitch put a strap of each net
# under every pad.
set top_width 1.4
set top_pitch 5.0
set m9_offset [expr {fmod($vdd_column_x - $core_lx, $top_pitch)}]
set m8_offset [expr {fmod($vdd_row_y - $core_ly, $top_pitch)}]

# M7 straps in pairs 5.4 um apart, one pair across the sensor
set m7_width 0.544
set m7_pitch 10.8
set m7_offset [expr {fmod($center_x - 2.7 - $core_lx, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {5.4 - $m7_width}] -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2.0 - $top_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2.0 - $top_width}] -offset $m9_offset -starts_with POWER
# A cut every 0.54 um joins the two rails. The default array put 4.5 million
# cuts on V1, and the detailed router held them in every worker (41 GB in run R3).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins on M4 join the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x128} \
  -voltage_domains CORE -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# A count macro draws as much as a map macro from a fifth of the area, and the
# one or two core straps that cross it dropped 7 mV on their own. It gets M5
# straps at a quarter of the core pitch.
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# sensor pins on M6 join the M7 straps
define_pdn_grid -name sensor -macro -instances [list [$sensor_inst getName]] -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078

pdngen

# sensor rail: VDD straps become VDDS in a window on each upper layer. M9 under
# the two sensor bumps, one M8 strap from bump to bump across the center, and
# the M7 strap over the sensor, which meets the sensor's VDDS pins on M6. Each
# window keeps 1 um clear of the VDD left around it, and every window edge
# crosses its straps, so no strap is split lengthwise.
set window_gap 1.0
set sensor_bump_x [list [expr {$center_x - 25.0}] [expr {$center_x + 25.0}]]
set sensor_lx [expr {[$sensor_box xMin] / double($dbu)}]
set sensor_ux [expr {[$sensor_box xMax] / double($dbu)}]
set sensor_ly [expr {[$sensor_box yMin] / double($dbu)}]
set sensor_uy [expr {[$sensor_box yMax] / double($dbu)}]
proc window_box {lx ly ux uy} {
  return [list [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
    [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]]
}
set half_pad [expr {$bump_pad / 2.0}]
set windows [dict create]
foreach x $sensor_bump_x {
  dict lappend windows M9 [window_box [expr {$x - $half_pad}] [expr {$center_y - $half_pad}] \
    [expr {$x + $half_pad}] [expr {$center_y + $half_pad}]]
}
dict lappend windows M8 [window_box [expr {[lindex $sensor_bump_x 0] - $half_pad}] [expr {$center_y - 1.0}] \
  [expr {[lindex $sensor_bump_x 1] + $half_pad}] [expr {$center_y + 1.0}]]
dict lappend windows M7 [window_box $sensor_lx $sensor_ly $sensor_ux $sensor_uy]
set gap [expr {round($window_gap * $dbu)}]
proc grown {area} {
  lassign $area lx ly ux uy
  return [list [expr {$lx - $::gap}] [expr {$ly - $::gap}] [expr {$ux + $::gap}] [expr {$uy + $::gap}]]
}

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

# the window of a layer that a shape touches, with its 1 um margin
proc window_touched {layer box} {
  if {![dict exists $::windows $layer]} {
    return ""
  }
  foreach area [dict get $::windows $layer] {
    if {[box_overlaps $box [grown $area]]} {
      return $area
    }
  }
  return ""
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

# A via joins the rail only where both of its layers are in a window; one that
# touches a window on either layer elsewhere would short the two rails.
set vdd [$block findNet VDD]
set vdds_wire [odb::dbSWire_create $vdds ROUTED]
set converted 0
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ni {M6 M7 M8}} {
        continue
      }
      set bottom_area [window_touched $bottom $box]
      set top_area [window_touched $top $box]
      if {$bottom_area eq "" && $top_area eq ""} {
        continue
      }
      # M6 stays VDD, so only a via on the sensor's own rail pin joins the rail.
      # The core grid's M6 straps pass 0.3 um from those pins (run R3).
      if {$bottom eq "M6"} {
        set joins [expr {[on_sensor_rail_pin $box] && [box_inside $box $top_area]}]
      } else {
        set joins [expr {$bottom_area ne "" && $top_area ne "" && [box_inside $box $bottom_area] && [box_inside $box $top_area]}]
      }
      if {$joins} {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $vdds_wire $via $x $y STRIPE
      }
      odb::dbSBox_destroy $box
      continue
    }
    set layer [$box getTechLayer]
    if {[$layer getName] ni {M7 M8 M9}} {
      continue
    }
    set area [window_touched [$layer getName] $box]
    if {$area eq ""} {
      continue
    }
    foreach piece [pieces_outside $box [grown $area]] {
      odb::dbSBox_create $swire $layer {*}$piece STRIPE
    }
    odb::dbSBox_create $vdds_wire $layer {*}[piece_inside $box $area] STRIPE
    odb::dbSBox_destroy $box
    incr converted
  }
}
puts "VDD straps turned over to VDDS: $converted"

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
    set area [window_touched [[$box getTechLayer] getName] $box]
    if {$area ne ""} {
      foreach piece [pieces_outside $box [grown $area]] {
        lappend kept [list [$box getTechLayer] $piece]
      }
      lappend moved [list [$box getTechLayer] [piece_inside $box $area]]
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
check_supply_separation

# bump footprints on the M9 straps, for the drop analysis: points along each
# strap of the bump's rail under its pad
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
proc strap_centers {net_name x} {
  set centers {}
  foreach box [dict get $::m9_straps $net_name] {
    lassign $box x_min y_min x_max y_max
    set center [expr {($x_min + $x_max) / 2.0 / $::dbu}]
    if {abs($center - $x) <= $::half_pad && $center ni $centers} {
      lappend centers $center
    }
  }
  return [lsort -real $centers]
}
set report [open $build_dir/reports/pdn_sources.rpt w]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
foreach net {VDD VSS} x_start [list $vdd_column_x $center_x] y_start [list $vdd_row_y [expr {$center_y + 25.0}]] {
  set x [expr {$x_start - $bump_pitch * floor($x_start / $bump_pitch)}]
  for {} {$x < $die_ux} {set x [expr {$x + $bump_pitch}]} {
    set y [expr {$y_start - $bump_pitch * floor($y_start / $bump_pitch)}]
    for {} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
      set rail $net
      if {$net eq "VDD" && abs($y - $center_y) < 1.0 && abs(abs($x - $center_x) - 25.0) < 1.0} {
        set rail VDDS
      }
      foreach strap_x [strap_centers $rail $x] {
        foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > 1.0 && $point_y < $die_uy - 1.0 && [on_m9_strap $rail $strap_x $point_y]} {
            puts $report [format "%s M9 %.3f %.3f" $rail $strap_x $point_y]
          }
        }
      }
    }
  }
}
close $report

write_db $pdn_db
