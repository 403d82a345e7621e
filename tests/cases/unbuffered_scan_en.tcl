source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $place_db
set block [ord::get_db_block]

# every scan enable pin hung on the port's own net, as the repair left it when
# the case analysis held scan_en constant
set port_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    $pin connect $port_net
  }
}

check_fanout
