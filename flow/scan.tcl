source [file join [file dirname [info script]] settings.tcl]

read_stage_db $pdn_db
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by odb, since scan_replace crashes on this platform; SDFH holds
# QN = !D with SE low, exactly as DFFHQN does
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  if {![dict exists $scan_equivalents $base]} {
    continue
  }
  set master [$db findMaster [dict get $scan_equivalents $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

source $flow_dir/spares.tcl

# placement to stitch by
global_placement -density $place_density

# chains by clock: axi_clk registers on their own chain, every other register,
# the sensor domain's included, on the clk chains
set chain_flops [dict create clk {} axi_clk {}]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {$clocks eq "axi_clk"} {
    dict lappend chain_flops axi_clk $inst
  } elseif {[lsearch $clocks axi_clk] < 0} {
    dict lappend chain_flops clk $inst
  } else {
    error "[$inst getName] is clocked by $clocks"
  }
}

# serpentine order over bands of the core, so that consecutive flops sit together
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $::band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x [$inst getName]]
}
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[serpentine_key $inst] $inst]
  }
  set ordered {}
  foreach entry [lsort -command compare_keys $keyed] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
proc compare_keys {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

# a chain never ends on a register that samples a port or another clock's
# register, so that no synchronizer's first stage drives a scan output
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set own [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [[$driver getMaster] isSequential]} {
      set other [get_full_name [get_property [get_pins [$driver getName]/CLK] clocks]]
      if {$other ne $own} {
        return 1
      }
    }
  }
  return 0
}

set chains {}
set clk_flops [serpentine [dict get $chain_flops clk]]
set clk_chain_count [llength [lsearch -all $scan_clocks clk]]
set per_chain [expr {int(ceil([llength $clk_flops] / double($clk_chain_count)))}]
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  lappend chains [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $chain_flops axi_clk]]
if {[llength $chains] != $scan_chain_count} {
  error "[llength $chains] chains built, $scan_chain_count planned"
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  set last [expr {[llength $flops] - 1}]
  set end $last
  while {$end > 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {$end != $last} {
    lset chains $chain [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  }
}

# Each spare flop follows the nearest clk register that no other spare
# follows. In band order the spares of a sparse band followed one another up
# to 100 um apart. A spare flop with no clk register within 25 um is removed
# from its group, because the net that it drives is kept from repair (below)
# and would run far.
set spare_flop_reach [expr {25.0 * $dbu}]
set clk_places {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[lindex $scan_clocks $chain] eq "clk"} {
    foreach inst [lindex $chains $chain] {
      lappend clk_places $inst {*}[$inst getLocation]
    }
  }
}
set spare_followers {}
set removed_spares {}
foreach spare $spare_flops {
  lassign [$spare getLocation] spare_x spare_y
  set nearest ""
  set nearest_distance 1e30
  foreach {inst x y} $clk_places {
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $nearest_distance && ![dict exists $spare_followers $inst]} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $spare_flop_reach} {
    set output [[$spare findITerm QN] getNet]
    lappend removed_spares [$spare getName]
    odb::dbInst_destroy $spare
    odb::dbNet_destroy $output
    continue
  }
  dict set spare_followers $nearest $spare
}
puts "spare flops: [dict size $spare_followers] chained, [llength $removed_spares] removed: $removed_spares"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops {}
  foreach inst [lindex $chains $chain] {
    lappend flops $inst
    if {[dict exists $spare_followers $inst]} {
      lappend flops [dict get $spare_followers $inst]
    }
  }
  lset chains $chain $flops
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first / last register"]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # scan input port to the first register, each QN to the next SI
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {[string match spare_* [$inst getName]]} {
      set buffer [odb::dbInst_create $block $buffer_master chain_buffer_[$inst getName]]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block [$inst getName]_chain]
      [$buffer findITerm Y] connect $net
    }
  }

  # the scan output port takes the last QN through a buffer in place of its tie
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block scan_chain${chain}_out]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  puts $report [format "%-6d %-8s %7d  %s / %s" $chain [lindex $scan_clocks $chain] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [read [set report [open $build_dir/reports/scan_chains.rpt]]]
close $report

# A spare flop drives its chain through a buffer of its own, and the net
# between them is marked do-not-touch, so that no repair upsizes the flop.
# Electrical repair sizes every driver to its load first, and timing-driven
# placement can pull the next register away (92 um for a bus register in a
# trial run), so two spare flops came out as SDFHx2 without the mark. The
# buffer leaves the net beyond it to repair, since hold repair cannot reach a
# marked net and left an SI pin at -3.8 ps when the flop drove it directly.
dict for {inst spare} $spare_followers {
  [[$spare findITerm QN] getNet] setDoNotTouch 1
}

global_connect
write_db $scan_db
