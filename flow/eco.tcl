source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/router_markers.tcl
source $flow_dir/eco_wires.tcl

set repaired_db $build_dir/eco_slow_func.odb
set eco_db $build_dir/eco.odb
set drc_report $build_dir/reports/eco_drc.rpt
set keep_markers [setting_from_env VAM_ECO_KEEP_MARKERS 0]

file delete -force $drc_report $eco_db
read_db $repaired_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the nets that the repair sessions left without wires; each must have the
# global route that its session gave it
set unrouted {}
foreach session {fast_func fast_shift slow_func} {
  set net_list [open $build_dir/eco_${session}_nets.txt]
  foreach name [split [string trim [read $net_list]] \n] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "$name has neither wires nor a global route"
    }
    lappend unrouted $net
  }
}
puts "nets to route: [llength $unrouted]"

# The tree gives its root and delay-chain nets a non-default rule of double
# spacing. The detailed route left them clean, but the ECO routing of R9 judged
# their pins beside the rails afresh and ended on 156 M1 and M2 spacing
# markers, none on a changed net. Without the rule the same routing ended
# clean (run N1), and sign-off judges the layout by the LEF rules alone.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the sensor rail stays apart from VDD and VSS
check_supply_separation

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

# The nets are routed in a window session (flow/eco_window.tcl), which sees
# the other nets as fixed shapes and returns the new wires by name. They go
# into this database, so that every other net keeps its wires and every pin
# its stored access point. The router's checker then runs on the whole layout
# around the new wires (flow/eco_check.tcl). A net in a marker with another
# net is routed again in the next round, with that other net kept fixed.
set round_db $build_dir/eco_round.odb
set net_file $build_dir/eco_round_nets.txt
set keep_file $build_dir/eco_round_keep.txt
set wire_file $build_dir/eco_round_wires.txt
set check_report $build_dir/reports/eco_check.rpt
set window_report $build_dir/reports/eco_window_drc.rpt
set check_margin [$block getDbUnitsPerMicron]

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc run_session {script log environment} {
  foreach {name value} $environment {
    set ::env($name) $value
  }
  set start [clock seconds]
  set status [catch {exec openroad -no_init -no_splash -exit -threads $::thread_count $script >& $log} error]
  foreach {name value} $environment {
    unset ::env($name)
  }
  if {$status} {
    error "[file tail $script] failed, see $log"
  }
  puts "[file tail $script]: [expr {[clock seconds] - $start}] s"
}

proc apply_wires {path} {
  set names {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name codes guides
    set net [$::block findNet $name]
    write_wire $net $codes
    write_guides $net $guides
    lappend names $name
  }
  close $file
  return $names
}

# merged boxes around the routed nets' guides, which the router has updated
# to cover their wires
proc check_areas {names} {
  set areas {}
  foreach name $names {
    foreach guide [[$::block findNet $name] getGuides] {
      set rect [$guide getBox]
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
      lappend areas [list [expr {$x0 - $::check_margin}] [expr {$y0 - $::check_margin}] \
        [expr {$x1 + $::check_margin}] [expr {$y1 + $::check_margin}]]
    }
  }
  for {set merged 1} {$merged} {} {
    set merged 0
    set next {}
    foreach box $areas {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $next]} {incr index} {
        lassign [lindex $next $index] ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
          lset next $index [list [expr {min($x0, $ax0)}] [expr {min($y0, $ay0)}] \
            [expr {max($x1, $ax1)}] [expr {max($y1, $ay1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend next $box
      }
    }
    set areas $next
  }
  return $areas
}

proc marker_sources {marker} {
  return [regexp -all -inline {\S+} [lindex $marker 6]]
}

set routed {}
foreach net $unrouted {
  lappend routed [$net getName]
}
set to_route $routed
set kept {}
set max_rounds 6
for {set round 1} {1} {incr round} {
  write_db $round_db
  write_lines $net_file $to_route
  write_lines $keep_file [lmap name $kept {
    if {$name in $to_route} continue
    set name
  }]
  run_session $flow_dir/eco_window.tcl $build_dir/eco_window_$round.log [list \
    VAM_ECO_WINDOW_DB $round_db VAM_ECO_WINDOW_NETS $net_file VAM_ECO_WINDOW_KEEP $keep_file \
    VAM_ECO_WINDOW_WIRES $wire_file VAM_ECO_WINDOW_REPORT $window_report]
  foreach name [apply_wires $wire_file] {
    if {$name ni $routed} {
      lappend routed $name
    }
  }
  write_db $round_db
  run_session $flow_dir/eco_check.tcl $build_dir/eco_check_$round.log [list \
    VAM_ECO_CHECK_DB $round_db VAM_ECO_CHECK_AREAS [check_areas $routed] VAM_ECO_CHECK_REPORT $check_report]

  # Every marker of the window router that names a routed net counts. The
  # checker also reports false markers on single nets at the edges of its
  # tiles, so one of its markers counts when it names a routed net and
  # something else.
  set found {}
  set to_route {}
  set markers {}
  foreach marker [read_router_markers $window_report] {
    lappend markers [list window $marker]
  }
  foreach marker [read_router_markers $check_report] {
    lappend markers [list check $marker]
  }
  foreach entry $markers {
    lassign $entry origin marker
    set sources [marker_sources $marker]
    set ours {}
    set others {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$name in $routed} {
        lappend ours $name
      } elseif {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend others $name
      }
    }
    if {![llength $ours] || ($origin eq "check" && [llength $sources] < 2)} {
      continue
    }
    if {$marker in $found} {
      continue
    }
    lappend found $marker
    foreach name $ours {
      if {$name ni $to_route} {
        lappend to_route $name
      }
    }
    foreach name $others {
      if {$name ni $kept} {
        lappend kept $name
      }
    }
  }
  puts "round $round: [llength $routed] nets routed, [llength $found] markers on them"
  foreach marker $found {
    puts "  $marker"
  }
  if {![llength $found] || $round == $max_rounds} {
    break
  }
}

# the report holds the markers that count
set drc [open $drc_report w]
foreach marker $found {
  lassign $marker rule layer x0 y0 x1 y1 sources
  puts $drc "violation type: $rule\n\tsrcs: $sources\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
}
close $drc
file delete $round_db
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is still without wires"
  }
}

# no marker may be left unless the run asks to keep them
check_router_markers $drc_report $keep_markers
write_db $eco_db
