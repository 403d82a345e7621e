# spare group and grid pitch
set spare_pitch 26.0
set spare_cells {
  tie TIELOx1
  inv INVx2
  buf BUFx2
  nand2 NAND2x1
  nor2 NOR2x1
  aoi22 AOI22x1
  oai22 OAI22x1
  mux2 AO22x1
  xor2 XOR2x2
  flop SDFHx1
}
set spare_vt R

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set spare_masters {}
set group_width 0
foreach {kind cell} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no master ${cell}_ASAP7_75t_$spare_vt"
  }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}

# Taps, macros, placement blockages and the sensor halo take their spans of
# the rows. Macros keep a clearance of 2 um, because their pins face the
# channels and the router needs the channel edges to reach them.
set macro_clearance [expr {round(2.0 * $dbu)}]
set taken_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $macro_clearance : 0}]
    lappend taken_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [$inst getBBox]
    lappend taken_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free spans of every row segment, as {lx ly uy orient {free intervals}}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set taken_by_row {}
foreach box $taken_boxes {
  lassign $box lx ly ux uy
  set first [expr {($ly - $row_origin) / $row_height}]
  set last [expr {($uy - 1 - $row_origin) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken_by_row $index [list $lx $ux]
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [$box xMin]
  set row_ux [$box xMax]
  set taken {}
  set index [expr {([$box yMin] - $row_origin) / $row_height}]
  if {[dict exists $taken_by_row $index]} {
    foreach span [dict get $taken_by_row $index] {
      lassign $span lx ux
      if {$ux > $row_lx && $lx < $row_ux} {
        lappend taken $span
      }
    }
  }
  set free {}
  set x $row_lx
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span lx ux
    if {$lx > $x} {
      lappend free [list $x $lx]
    }
    set x [expr {max($x, $ux)}]
  }
  if {$x < $row_ux} {
    lappend free [list $x $row_ux]
  }
  lappend row_spans [list $row_lx [$box yMin] [$box yMax] [$row getOrient] $free]
}

# one group in each grid square that holds a free span wide enough, as near
# the square's center as the rows allow
set core_lx [$core xMin]
set core_ly [$core yMin]
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set square_lx [expr {$core_lx + $column * $pitch_x}]
    set square_ux [expr {$square_lx + $pitch_x}]
    set square_ly [expr {$core_ly + $row * $pitch_y}]
    set square_uy [expr {$square_ly + $pitch_y}]
    set center_x [expr {($square_lx + $square_ux) / 2.0}]
    set center_y [expr {($square_ly + $square_uy) / 2.0}]
    set best {}
    set best_distance 1e30
    foreach span $row_spans {
      lassign $span row_lx row_ly row_uy orient free
      if {$row_ly < $square_ly || $row_uy > $square_uy} {
        continue
      }
      foreach interval $free {
        lassign $interval free_lx free_ux
        set lx [expr {max($free_lx, $square_lx)}]
        set ux [expr {min($free_ux, $square_ux)}]
        set first [expr {$row_lx + $site_width * int(ceil(($lx - $row_lx) / double($site_width)))}]
        set last [expr {$row_lx + $site_width * int(floor(($ux - $group_width - $row_lx) / double($site_width)))}]
        if {$last < $first} {
          continue
        }
        set x [expr {$row_lx + $site_width * round(($center_x - $group_width / 2.0 - $row_lx) / double($site_width))}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {abs($x + $group_width / 2.0 - $center_x) + abs(($row_ly + $row_uy) / 2.0 - $center_y)}]
        if {$distance < $best_distance} {
          set best [list $x $row_ly $orient]
          set best_distance $distance
        }
      }
    }
    if {[llength $best]} {
      lappend groups [list "${column}_$row" {*}$best]
    }
  }
}

# A group's logic inputs share one tie cell and its outputs stay open. Every
# cell is placed FIRM (FIXED in DEF), and the gates and the tie are marked
# do-not-touch as well, so that no repair, sizing or legalization uses them.
# The flop is not marked, because the tree builder and the scan_en buffering
# must still connect its CLK and SE. Its chain net is marked once the chains
# are stitched.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed {}
foreach group $groups {
  lassign $group label x y orient
  set tie_net [odb::dbNet_create $block spare_${label}_low]
  foreach {kind cell} $spare_cells {
    set master [dict get $spare_masters $kind]
    set inst [odb::dbInst_create $block $master spare_${label}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend placed $inst
    if {$kind eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block spare_${label}_qn]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
}

# supplies first, since global connection skips a do-not-touch cell
global_connect
foreach inst $placed {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare groups: %d on a %.2f x %.2f um grid, %.3f um wide" \
  [llength $groups] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {double($group_width) / $dbu}]]
