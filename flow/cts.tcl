source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/vt.tcl

read_stage_db $place_db
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cts_db $build_dir/cts_setup.odb

# the platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and up
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder gives macros a tree of their own and balances it coarsely
# against the registers, so the SRAM clock pins are taken off the net here and
# hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      dict lappend macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off clk: [llength [concat {*}[dict values $macro_clock_pins]]] on [dict size $macro_clock_pins] macros"

# clock trees
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
write_db $build_dir/cts_tree.odb

# A leaf cluster behind a clock gate can take a register 80 um from its buffer,
# and such a pin read 98 ps of slew at TT in run S1 (60 allowed). The tree also
# hangs a few registers on branch nets, one 85 um from its buffer in run R5.
move_far_registers 30
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
estimate_parasitics -placement

proc macro_clock_offsets {corner} {
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach pin [get_pins -of_objects [get_nets clknet_macro_*] -filter "direction == input"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
    dict set offsets [get_full_name $pin] [expr {$arrival - $mean}]
  }
  return $offsets
}

# the leaf buffers of the clk tree, the ones that drive register clock pins
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [[[$sink getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  lappend leaf_buffers [list $inst $input_net]
}
puts "clk leaf buffers: [llength $leaf_buffers]"
if {[llength $leaf_buffers] == 0} {
  error "no leaf buffers found on the clk tree"
}

# each macro gets a buffer of its own beside the nearest leaf buffer, driven
# from the same net, so that its clock arrives with the registers'
set macro_buffer_cell [$db findMaster BUFx8_ASAP7_75t_$primary_vt]
set macro_clock_late_limit 20.0
set index 0
dict for {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaf_buffers {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_cell clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation {*}[[lindex $best 0] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s, %.1f um away" $name [[lindex $best 0] getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# a macro whose clock still comes late (a long wire, or a pin load of 25 fF or
# more) moves one level up the tree, at most twice
for {set round 0} {$round < 2} {incr round} {
  set latest {}
  dict for {pin offset} [macro_clock_offsets slow] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $latest $net] || [dict get $latest $net] < $offset} {
      dict set latest $net $offset
    }
  }
  dict for {net offset} $latest {
    if {$offset < $macro_clock_late_limit} {
      continue
    }
    set buffer [$block findInst [string map {clknet_ clkbuf_} $net]]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    puts [format "%s moves up from %s, %+.1f ps late" [$buffer getName] [[$driver getInst] getName] $offset]
  }
  estimate_parasitics -placement
}

# sensor test clock
# In shift the sensor registers take the test clock through the clock mux. The
# tree builder fed the mux from a chain of 16 delay buffers of its own, and the
# sensor registers saw the test clock 220 ps after the others (run S2, FF),
# which left their scan data 24 ps short of hold. The mux is fed from the
# register tree instead, at the node whose arrival puts the sensor registers
# nearest the clk mean, and the chain is removed.
proc clk_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}
proc sensor_test_gap {} {
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports test_mode]
  set gap [expr {[mean_clock_arrival sns_clk slow] - [mean_clock_arrival clk slow]}]
  unset_case_analysis [get_ports test_mode]
  return $gap
}
set mux [$block findInst [get_full_name [get_cells -of_objects [get_property [get_clocks sns_clk] sources]]]]
set test_iterm ""
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
      [regexp {^(clkbuf|delaybuf)_} [[[$net getFirstOutput] getInst] getName]]} {
    set test_iterm $iterm
  }
}
if {$test_iterm eq ""} {
  error "no clock tree net reaches the sensor clock mux"
}
set test_pin "[$mux getName]/[[$test_iterm getMTerm] getName]"
set chain_net [$test_iterm getNet]
set gap [sensor_test_gap]
set target [expr {[clk_arrival $test_pin] - $gap}]
puts [format "sensor registers %+.1f ps from the clk mean in shift" $gap]
lassign [$mux getLocation] mux_x mux_y
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_((\d+_)+|leaf_\d+_)clk_regs$|^clkbuf_regs_\d+_clk$} [$inst getName]]} {
    continue
  }
  set reach [expr {double([distance $inst $mux_x $mux_y]) / $dbu}]
  if {$reach <= 100.0} {
    lappend candidates [list $inst [clk_arrival "[$inst getName]/Y"] $reach]
  }
}
# the delay from the mux input to the sensor registers is taken from each
# trial, and the next trial aims at the node that would meet the mean
set best_gap $gap
set best_net $chain_net
set tried {}
for {set round 0} {$round < 4 && abs($best_gap) > 10.0} {incr round} {
  set choice ""
  set choice_cost 1e30
  foreach candidate $candidates {
    lassign $candidate inst arrival reach
    set cost [expr {abs($arrival - $target) + 0.2 * $reach}]
    if {$cost < $choice_cost && [$inst getName] ni $tried} {
      set choice $candidate
      set choice_cost $cost
    }
  }
  if {$choice eq ""} {
    break
  }
  lassign $choice inst arrival reach
  lappend tried [$inst getName]
  set net [[$inst findITerm Y] getNet]
  $test_iterm connect $net
  set trial_gap [sensor_test_gap]
  puts [format "sensor test clock from %s (%.1f ps, %.0f um away): %+.1f ps from the clk mean" \
    [$inst getName] $arrival $reach $trial_gap]
  if {abs($trial_gap) < abs($best_gap)} {
    set best_gap $trial_gap
    set best_net $net
  }
  set target [expr {$arrival - $trial_gap}]
}
$test_iterm connect $best_net
set net $chain_net
while {$net ne $best_net && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
    break
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
}
puts [format "sensor test clock from %s, %+.1f ps from the clk mean" [$best_net getName] [sensor_test_gap]]

# axi_clk reaches its 108 registers through a short tree; delay its root until
# its registers see the clock with the clk registers, where the two cross
set delay_cell BUFx4_ASAP7_75t_$primary_vt
proc axi_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}

# Left to insert_buffer, every stage stands at the port, and runs R7 and R8 had
# fourteen of them in one cluster on the core's west edge, where R8's ECO
# routing left 226 M1 spacing markers. The stages go on the line from the root
# buffer towards the port instead, 0.8 um apart.
set axi_loads [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]
if {[llength $axi_loads] != 1} {
  error "axi_clk drives [llength $axi_loads] pins, its root buffer expected"
}
lassign [[$block findInst [get_full_name [get_cells -of_objects $axi_loads]]] getLocation] axi_root_x axi_root_y
set axi_port_box [[$block findBTerm axi_clk] getBBox]
set axi_port_x [expr {([$axi_port_box xMin] + [$axi_port_box xMax]) / 2.0}]
set axi_port_y [expr {([$axi_port_box yMin] + [$axi_port_box yMax]) / 2.0}]
set axi_span [expr {hypot($axi_port_x - $axi_root_x, $axi_port_y - $axi_root_y)}]
proc axi_stage_location {stage} {
  set step [expr {min(0.8 * $stage * $::dbu, $::axi_span - 1.0 * $::dbu) / $::axi_span}]
  set core [$::block getCoreArea]
  set x [expr {max($::axi_root_x + $step * ($::axi_port_x - $::axi_root_x), [$core xMin] + $::dbu)}]
  set y [expr {$::axi_root_y + $step * ($::axi_port_y - $::axi_root_y)}]
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
proc delay_axi_root {count} {
  for {set i 0} {$i < $count} {incr i} {
    set stage [incr ::axi_delay_stages]
    insert_buffer -buffer_cell $::delay_cell -net [get_nets axi_clk] -location [axi_stage_location $stage] \
      -buffer_name clkbuf_axi_delay_$stage -net_name clknet_axi_delay_$stage
  }
  estimate_parasitics -placement
}
proc undelay_axi_root {} {
  set block [ord::get_db_block]
  set stage $::axi_delay_stages
  set buffer [$block findInst clkbuf_axi_delay_$stage]
  set output [$block findNet clknet_axi_delay_$stage]
  set input [[$buffer findITerm A] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr ::axi_delay_stages -1
  estimate_parasitics -placement
}
set axi_delay_stages 0
set gap [axi_gap]
puts [format "axi_clk behind clk by %.1f ps at the slow corner" $gap]
if {$gap > 12.0} {
  set stages [expr {int($gap / 25.0)}]
  delay_axi_root $stages
  set next_gap [axi_gap]
  set stage_delay [expr {($gap - $next_gap) / $stages}]
  set gap $next_gap
  puts [format "axi_clk behind clk by %.1f ps, %.1f ps a stage" $gap $stage_delay]
  for {set step 0} {$step < 20 && abs($gap) > 0.5 * $stage_delay} {incr step} {
    if {$gap > 0} {
      delay_axi_root 1
    } else {
      undelay_axi_root
    }
    set gap [axi_gap]
    puts [format "axi_clk behind clk by %.1f ps with %d stages" $gap $axi_delay_stages]
  }
}
puts [format "axi_clk root delayed by %d stages, behind clk by %.1f ps" $axi_delay_stages $gap]
detailed_placement

dict for {pin offset} [macro_clock_offsets slow] {
  puts [format "%s %+.1f ps from the clk mean" $pin $offset]
}
write_db $build_dir/cts_balanced.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
check_constrained
estimate_parasitics -placement
report_clock_skew -digits 1
foreach clock {clk axi_clk sns_clk} {
  foreach corner {slow fast} {
    puts [format "mean arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# setup repair after the tree; hold follows at the fast corner alone
set cts_setup_margin 10
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
estimate_parasitics -placement
trim_slvt
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS VDDS} {
  check_power_grid -net $net
}

# reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_setup.rpt
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
set report [open $build_dir/reports/cts.rpt w]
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
foreach clock {clk axi_clk sns_clk} {
  foreach corner {slow fast} {
    puts $report [format "mean_arrival_%s_%s_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
# hold at the fast corner is read in the hold sessions that follow
puts $report "func_setup_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -max]]"
puts $report "func_hold_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -min]]"
foreach corner {slow fast} {
  dict for {pin offset} [macro_clock_offsets $corner] {
    puts $report [format "macro_clock_%s_%s_ps %.1f" $pin $corner $offset]
  }
}
close $report
puts [read [set report [open $build_dir/reports/cts.rpt]]]
close $report

write_db $cts_db
