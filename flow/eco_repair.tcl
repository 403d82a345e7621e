source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

# One corner and one mode a session, as sign-off reads them. With both
# corners loaded the sensor clock takes the slow corner's latency up to its
# divider at the fast corner too, and the repair then chases hold misses at the
# sensor registers that sign-off never sees. The fast sessions run first on
# the routed database, the slow one on their result.
set corner [setting_from_env VAM_ECO_CORNER fast]
set mode [setting_from_env VAM_ECO_MODE func]
set session ${corner}_$mode
set input_db [setting_from_env VAM_ECO_INPUT $build_dir/route.odb]
set output_db [setting_from_env VAM_ECO_OUTPUT $build_dir/eco_$session.odb]

read_db $input_db
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# nets changed by an earlier session have no extracted wires, and read as
# their pins alone
read_spef $build_dir/route.spef
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
set ::clock_tree_built 1
set sdc_file $project_dir/constraints/$mode.sdc
read_constraints
check_constrained
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc report_eco {label} {
  puts [format "%s, %s corner, %s mode: setup %.1f ps, hold %.1f ps" $label $::corner $::mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  report_check_types -max_slew -max_capacitance -violators
}
report_eco "before the repair"
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/eco_${session}_hold_before.rpt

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
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired_before [$net getName] 1
    }
  }
}

# A net whose far loads see a slow edge after routing is split in two, with a
# copy of its driver for the half farther from it. A stronger driver does not
# help there, because the wire itself slows the edge: in run R10 a BUFx8 leaf
# of the bus clock gate gave 37 ps at its pin and 64.9 ps at a register 49 um
# away (TT), and 92 loads of u_south/u_release took 324 ps at FF behind a
# BUFx24. The copy keeps the path's depth, so the clock latency hardly moves.
proc load_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $slew} {
      set slew $value
    }
  }
  return $slew
}

proc split_slow_nets {clock_limit_ps data_limit_ps} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || $driver eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 5} {
      continue
    }

    # a net that an earlier session changed has lost its wires, and its
    # extracted figures no longer match its pins
    if {[$net getWire] eq "NULL"} {
      continue
    }

    # buffers only; inverter copies have not been run since the split moved
    # behind the start of the incremental global route
    if {![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set limit [expr {$clock ? $clock_limit_ps : $data_limit_ps}]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lappend loads $iterm
      set master [[$iterm getInst] getMaster]
      if {$clock && ![$master isSequential] && ![$master isBlock]} {
        set worst 0.0
        break
      }
      set slew [load_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} {
      continue
    }

    # halves along the longer side of the loads' box
    set centers {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend centers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap center $centers {lindex $center 1}]]
    set ys [lsort -integer [lmap center $centers {lindex $center 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set centers [lsort -integer -index $axis $centers]
    set half [expr {[llength $centers] / 2}]
    set lower [lrange $centers 0 [expr {$half - 1}]]
    set upper [lrange $centers $half end]
    set driver_box [[$driver getInst] getBBox]
    set driver_at [expr {$axis == 1 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set split_at [lindex [lindex $upper 0] $axis]
    set far [expr {$driver_at < $split_at ? $upper : $lower}]

    # copy of the driver beside the far half
    set original [$driver getInst]
    set name [string map {\\/ _ \\[ _ \\] _} [$original getName]]_split
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType [$net getSigType]
    foreach iterm [$original getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach center $far {
      lassign $center iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    set width [[$original getMaster] getWidth]
    $copy setLocation [expr {$sum_x / [llength $far] - $width / 2}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "%s split: %.1f ps at its farthest load, %d of %d loads to %s" \
      [$net getName] $worst [llength $far] [llength $loads] [$copy getName]]
    incr split
  }
  puts "nets split: $split"
  return $split
}

# registers that repair left far from their clock buffer
if {$session eq "fast_func"} {
  move_far_registers 30
}

# The incremental global route gives guides only to nets changed after its
# start, so the split comes after it. Copies made before it got no guide unless
# the repair changed them again (R12: 2 of 4 copies' nets).
global_route -start_incremental

# nets whose far loads see a slow edge; the clock figure is the 60 ps limit at
# TT taken to the session's corner with the ratio that R10's bus leaves showed
# (FF 0.92, SS 1.20 of TT), less 5 ps
set clock_slew_limit [dict get {fast 50 slow 68} $corner]
split_slow_nets $clock_slew_limit 288

# repair in place; the cells already placed are locked, so that only new and
# resized cells move and the neighbours' pin access stays as the router found it
set eco_hold_margin 5
if {$corner eq "slow"} {
  repair_design
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1

# the fast session cannot see the slow corner's setup, so the slow session
# mends any setup that the fast one's buffers broke
if {$corner eq "slow" && [sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
report_eco "after the repair"
# New cells keep a site clear on each side. In the first ECO trial a buffer
# placed against a register took the last access point of its SE pin, and the
# router stopped with DRT-1231 on that pin twice.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    lappend new_cells [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $places]}]"

# wires of every net whose pins changed or moved are taken off, so that the
# routing session connects them again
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

# global routes for the changed nets, kept in the database as guides for the
# routing session
global_route -end_incremental

# the nets that this session left without wires, new ones included, for the
# routing session; the resizer takes the wires off the nets that it changes
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && (![dict exists $pins_before $name] || [dict exists $wired_before $name])} {
    lappend unrouted $name
  }
}
puts "cells moved or added: [dict size $moved], nets to route again: [llength $unrouted] ($rerouted taken off here)"
set net_list [open $build_dir/eco_${session}_nets.txt w]
puts $net_list [join $unrouted \n]
close $net_list
check_placement -verbose
write_db $output_db
