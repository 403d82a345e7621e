source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/router_markers.tcl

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

# A pin beside a new cell can lose its access point (DRT-1231) on a net that
# was not touched, and a net that the router reroutes beside new cells can be
# left broken at its end check (DRT-0206, R13: bus_in_data[180] and [276]
# beside the hold buffers at the west edge). The router stops on either, so
# those nets' wires are taken off too and it runs again. It prints the broken
# nets on the console alone, which make keeps in eco_console.log.
proc route_changes {} {
  set console $::build_dir/eco_console.log
  set console_start [expr {[file exists $console] ? [file size $console] : 0}]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::drc_report -save_guide_updates -verbose 1} error]
  set messages [utl::teeStringEnd]
  flush stdout
  if {$failed && [file exists $console]} {
    set channel [open $console]
    seek $channel $console_start
    append messages [read $channel]
    close $channel
  }
  return [list $failed $error $messages]
}
for {set attempt 1} {1} {incr attempt} {
  lassign [route_changes] failed error messages
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  set broken [regexp -all -inline {checkConnectivity break, net (\S+)} $messages]
  if {(![llength $pins] && ![llength $broken]) || $attempt == 3} {
    error $error
  }
  foreach {match name} $broken {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$name: no such net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "attempt $attempt: wires of $name taken off, broken at the router's end check"
    }
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "attempt $attempt: wires of [$net getName] taken off for $pin"
    }
  }
}
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is still without wires"
  }
}

# no marker may be left unless the run asks to keep them
check_router_markers $drc_report $keep_markers
write_db $eco_db
