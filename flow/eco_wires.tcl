# A net's wire as a list of codes by name, so that it can pass between
# sessions and be written again in another database.
proc wire_codes {net} {
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  set codes {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $code \
      $::odb::dbWireDecoder_PATH {
        lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend codes [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend codes [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend codes [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend codes [list point $id {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend codes [list point $id {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend codes [list via $id [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend codes [list tech_via $id [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        # getRect takes references that Tcl cannot pass, so the four
        # offsets are read from the wire's data at the code
        lappend codes [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend codes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend codes [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "[$net getName]: wire code $code not handled"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $codes
}

# a new wire for the net from its codes, with every path of the given type
# if one is given
proc write_wire {net codes {type ""}} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach code $codes {
    set args [lassign $code kind]
    switch $kind {
      path {
        lassign $args layer path_type
        $encoder newPath [$tech findLayer $layer] [expr {$type eq "" ? $path_type : $type}]
      }
      junction {
        lassign $args junction path_type
        $encoder newPath [dict get $junctions $junction] [expr {$type eq "" ? $path_type : $type}]
      }
      short {
        lassign $args junction layer path_type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] \
          [expr {$type eq "" ? $path_type : $type}]
      }
      virtual {
        lassign $args junction layer path_type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] \
          [expr {$type eq "" ? $path_type : $type}]
      }
      point {
        set args [lassign $args id]
        dict set junctions $id [$encoder addPoint {*}$args]
      }
      via {
        lassign $args id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "[$net getName]: via $via_name not in the database"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $args id via_name
        dict set junctions $id [$encoder addTechVia [$tech findVia $via_name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst_name term_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $term_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc write_guides {net guides} {
  set tech [[[$net getBlock] getDataBase] getTech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach saved $guides {
    lassign $saved layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}
