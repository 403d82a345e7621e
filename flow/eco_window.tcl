source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/eco_wires.tcl

set input_db $::env(VAM_ECO_WINDOW_DB)
set net_file $::env(VAM_ECO_WINDOW_NETS)
set keep_file $::env(VAM_ECO_WINDOW_KEEP)
set wire_file $::env(VAM_ECO_WINDOW_WIRES)
set drc_report $::env(VAM_ECO_WINDOW_REPORT)

file delete -force $wire_file $drc_report
read_db $input_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets to route, with the global route of their repair session
set unrouted {}
foreach name [split [string trim [read [set file [open $net_file]]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$name: no such net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "$name has no global route"
  }
  lappend unrouted $net
}
close $file
puts "nets to route: [llength $unrouted]"

# A net that an earlier round's check found too close to a new wire stays a
# routed net here, since the router holds a special wire to fewer rules. Its
# wire is written again as FIXED, which the router may not move: ripped up in
# run W9, such port nets at the west edge lost their connection to the port.
set kept {}
foreach name [split [string trim [read [set file [open $keep_file]]]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  write_wire $net [wire_codes $net] FIXED
  lappend kept $net
}
close $file
puts "routed nets kept fixed: [llength $kept]"

# The router's first two passes visit every tile that holds a routed net, 25
# of the 30 minutes for R7's 36 nets. Every routed net is therefore made a
# special net, with its wire detached, its guides set aside and its cell pins
# disconnected, and its shapes inside a window around the nets to route are
# copied as special wires. The router then visits the window alone. The router
# holds special wires to fewer rules than routed nets, so the stage checks the
# result again with every wire in place (flow/eco_check.tcl).
set window_margin [expr {10 * $dbu}]

proc widen {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {![llength $box]} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  return $box
}

proc overlaps {box window} {
  lassign $box x0 y0 x1 y1
  set near {}
  foreach area $window {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
      lappend near $area
    }
  }
  return $near
}

proc fix_routed_nets {window} {
  set fixed {}
  set copies 0
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || $net in $::unrouted || $net in $::kept} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    # a wire can leave its guides, so the copy looks a margin further
    set near $window
    set box [guide_box $net]
    if {[llength $box]} {
      set near [overlaps [widen $box $::window_margin] $window]
    }
    set special_wire NULL
    if {[llength $near]} {
      odb::dbWirePathItr_begin $path_iterator $wire
      while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![llength [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $near]]} {
            continue
          }
          if {$special_wire eq "NULL"} {
            set special_wire [odb::dbSWire_create $net FIXED]
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr copies
        }
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $wire detach
    $net setSpecial
    lappend fixed [list $net $wire $guides $iterms]
  }
  puts "[llength $fixed] routed nets fixed for the router, $copies of their shapes copied in the window"
  return $fixed
}

proc release_routed_nets {fixed} {
  foreach entry $fixed {
    lassign $entry net wire guides iterms
    $net destroySWires
    $net clearSpecial
    foreach iterm [lreverse $iterms] {
      $iterm connect $net
    }
    $wire attach $net
    foreach saved [lreverse $guides] {
      lassign $saved layer via_layer x0 y0 x1 y1 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
}

# The spare cells and their nets are dont-touch, which bars disconnecting
# their pins. This session writes no database, so the marks go for good.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# A pin beside a new cell can lose its access point (DRT-1231) on a net that
# was not touched. The router stops there, so that net's wires are taken off
# and routed in a second attempt.
proc route_window {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::drc_report -save_guide_updates -verbose 1} error]
  set messages [utl::teeStringEnd]
  return [list $failed $error $messages]
}

for {set attempt 1} {1} {incr attempt} {
  set window {}
  foreach net [concat $unrouted $kept] {
    lappend window [widen [guide_box $net] $window_margin]
  }
  set fixed [fix_routed_nets $window]
  puts "attempt $attempt: [llength $unrouted] nets to route in [llength $window] window boxes"
  lassign [route_window] failed error messages
  release_routed_nets $fixed
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {![llength $pins] || $attempt == 3} {
    error $error
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      error "$pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net
      puts "attempt $attempt: wires of [$net getName] taken off for $pin"
    }
  }
}

# wires and guides of the routed nets, by name, for the stage's database
set out [open $wire_file w]
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is still without wires"
  }
  puts $out [list [$net getName] [wire_codes $net] [guide_list $net]]
}
close $out
puts "wires written: [llength $unrouted] nets"
