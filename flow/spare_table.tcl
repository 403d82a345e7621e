source [file join [file dirname [info script]] settings.tcl]

set database [file normalize [setting_from_env VAM_SPARES_DB $build_dir/final.odb]]
set table_file [file normalize [setting_from_env VAM_SPARES_TABLE $build_dir/reports/spares.tsv]]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# spare cells by group and kind, and the places of the logic cells, which are
# all other standard cells but taps, fill and decaps
set groups {}
set spares {}
set logic {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
    dict lappend spares $kind $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend logic {*}[center $inst]
  }
}
if {[dict size $groups] == 0} {
  error "no spare cells in $database"
}

# every group holds every kind of gate, a group without a clk register near
# it no flop, and every spare of a kind has the same master
set masters {}
dict for {kind insts} $spares {
  foreach inst $insts {
    dict incr masters $kind,[[$inst getMaster] getName]
  }
}
dict for {kind insts} $spares {
  set planned ""
  set planned_count 0
  dict for {key count} $masters {
    lassign [split $key ,] key_kind master
    if {$key_kind eq $kind && $count > $planned_count} {
      set planned $master
      set planned_count $count
    }
  }
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $planned} {
      fail "[$inst getName] is [[$inst getMaster] getName], the other spares $planned"
    }
  }
}
dict for {group cells} $groups {
  foreach kind [dict keys $spares] {
    if {$kind ne "flop" && ![dict exists $cells $kind]} {
      fail "spare group $group has no $kind"
    }
  }
}

# gates untouched with open outputs, flops clocked by the tree and on a chain
dict for {kind insts} $spares {
  foreach inst $insts {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {$kind eq "flop"} {
      set clock [[$inst findITerm CLK] getNet]
      set input [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      if {$clock eq "NULL" || ([$clock getName] ne "clk" && ![string match clknet_* [$clock getName]])} {
        fail "$name is not clocked by clk"
      }
      if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] < 2 && [llength [$output getBTerms]] == 0} {
        fail "$name is not on a scan chain"
      } elseif {![$output isDoNotTouch]} {
        fail "$name drives [$output getName], which is not marked do-not-touch"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not marked do-not-touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "tie"} {
        fail "$name drives net [[$iterm getNet] getName]"
      }
    }
  }
}

# table of every spare cell, with each flop's clock buffer
set table [open $table_file.[pid] w]
puts $table [join {kind name master x_um y_um orient clock_buffer clock_distance_um} \t]
foreach kind [lsort [dict keys $spares]] {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares $kind]] {
    lassign [center $inst] x y
    set buffer -
    set reach -
    if {$kind eq "flop"} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set buffer [[$driver getInst] getName]
        lassign [center [$driver getInst]] driver_x driver_y
        set reach [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    puts $table [join [list $kind [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $buffer $reach] \t]
  }
}
close $table
file rename -force $table_file.[pid] $table_file

# largest Manhattan distance from a logic cell to the nearest spare of each
# kind, searched in square bins and rings of bins around the cell's own
set bin [expr {30 * $dbu}]
proc nearest {bins x y} {
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  set nearest 1e30
  for {set ring 0} {$ring < 100} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} {
          continue
        }
        foreach {spare_x spare_y} [dict get $bins $i,$j] {
          set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    # a spare outside this ring lies at least a ring's width away
    if {$nearest <= $ring * $::bin} {
      break
    }
  }
  return $nearest
}
puts [format "spare groups: %d, %d cells, %.1f um2, %.2f%% of the standard cell area" \
  [dict size $groups] [llength [concat {*}[dict values $spares]]] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
foreach kind [lsort [dict keys $spares]] {
  set bins {}
  foreach inst [dict get $spares $kind] {
    lassign [center $inst] x y
    dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $x $y
  }
  set worst 0
  set worst_place {0 0}
  foreach {x y} $logic {
    set distance [nearest $bins $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_place [list $x $y]
    }
  }
  puts [format "%-6s %3d cells, farthest logic cell %s um away at (%s, %s)" $kind [llength [dict get $spares $kind]] \
    [um $worst] [um [lindex $worst_place 0]] [um [lindex $worst_place 1]]]
}

if {$failures > 0} {
  puts "spare cells: $failures failed on $database"
  exit 1
}
puts "spare cells: table in $table_file"
