source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $pdn_db
set block [ord::get_db_block]

# the sensor rail's M7 strap joined to a core VDD strap on M6 below it, as the
# power grid stage's earlier via matching did
set rail_strap ""
foreach swire [[$block findNet VDDS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      set rail_strap $box
      set rail_wire $swire
    }
  }
}
set via ""
set crossing ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set candidate [$box getBlockVia]
      if {$candidate ne "NULL" && [[$candidate getBottomLayer] getName] eq "M6"} {
        set via $candidate
      }
    } elseif {[[$box getTechLayer] getName] eq "M6" && [$box yMin] >= [$rail_strap yMin] &&
              [$box yMax] <= [$rail_strap yMax] && [$box xMin] < [$rail_strap xMin] && [$box xMax] > [$rail_strap xMax]} {
      set crossing $box
    }
  }
}
if {$rail_strap eq "" || $via eq "" || $crossing eq ""} {
  error "no VDDS strap on M7 over a VDD strap on M6"
}
set x [expr {([$rail_strap xMin] + [$rail_strap xMax]) / 2}]
set y [expr {([$crossing yMin] + [$crossing yMax]) / 2}]
odb::dbSBox_create $rail_wire $via $x $y STRIPE

check_supply_separation
