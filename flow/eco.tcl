source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

set route_db $build_dir/route.odb
set eco_db $build_dir/eco.odb

file delete -force $build_dir/reports/eco_drc.rpt

# hold at the fast corner alone, in function mode, as sign-off reads it
# With both corners in one session the sensor clock takes the slow corner's
# latency up to its divider at the fast corner too, which hides where the
# sensor registers' hold really stands.
read_db $route_db
foreach lib $fast_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $build_dir/route.spef
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_hold_margin 4
set hold_before [sta::worst_slack -min]
puts [format "hold before the repair: %.1f ps" $hold_before]
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/eco_hold_before.rpt
if {$hold_before >= $eco_hold_margin} {
  puts "no hold violation: the routed database is taken as it is"
  write_db $eco_db
  exit
}

# pins and places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair in place; the cells already placed are locked, so that only new cells
# move and the neighbours' pin access stays as the router found it
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
puts [format "hold after the repair: %.1f ps" [sta::worst_slack -min]]
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $places]}]"

# wires of every net whose pins changed or moved are taken off, so that the
# router connects them again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "cells moved or added: [dict size $moved], nets to route again: $rerouted"
global_route -end_incremental

# the placer fills beside each threshold flavour with that flavour's cells
set fill_cells {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
# A pin can lose its access point next to a new cell (DRT-1231) on a net that
# was not touched. Its net's wires are then taken off too and the router runs
# once more.
proc route_changes {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -save_guide_updates -verbose 1} error]
  set messages [utl::teeStringEnd]
  return [list $failed $error $messages]
}
lassign [route_changes] failed error messages
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {![llength $pins]} {
    error $error
  }
  foreach {match pin} $pins {
    set name [string map {\\ {}} $pin]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      puts "wires of [[$iterm getNet] getName] taken off for $name"
    }
  }
  lassign [route_changes] failed error messages
  if {$failed} {
    error $error
  }
}
write_db $eco_db
