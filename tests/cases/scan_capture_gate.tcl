# the gate in front of u_regs/hosts[0] becomes its complement (AND2 to NAND2
# in the released layout), so the register captures the inverse of its next
# state in every pattern while the chain wiring stays as it is
lassign $argv netlist_name
set register {u_regs/hosts[0]$_SDFF_PP0_}
set complements {
  AND2x2 NAND2xp5 NAND2xp5 AND2x2
  OR2x2 NOR2xp33 NOR2xp33 OR2x2
  AO21x1 AOI21xp5 AOI21xp5 AO21x1
  OA21x2 OAI21xp5 OAI21xp5 OA21x2
  AO22x1 AOI22xp5 AOI22xp5 AO22x1
  BUFx2 INVx1 INVx1 BUFx2
}

set netlist_file [open $netlist_name]
set netlist [read $netlist_file]
close $netlist_file

# the register's D net, then the statement whose Y drives it
set start [string first "\\$register " $netlist]
set end [string first ";" $netlist $start]
if {$start < 0 || ![regexp -start $start -indices {\.D\(([^)]*)\)} $netlist -> range] || [lindex $range 0] > $end} {
  error "no D input of $register in $netlist_name"
}
set net [string range $netlist {*}$range]
set driver [string first ".Y($net)" $netlist]
if {$driver < 0} {
  error "no gate drives $net"
}
set statement [expr {[string last ";" $netlist $driver] + 1}]
if {![regexp -start $statement -indices {\A\s*(\w+)_ASAP7_75t_R\s+(\S+)} $netlist -> cell_range name_range]} {
  error "no cell in front of $net"
}
set cell [string range $netlist {*}$cell_range]
set name [string range $netlist {*}$name_range]
if {![dict exists $complements $cell]} {
  error "$cell in front of $register has no complement here"
}

set netlist [string replace $netlist {*}$cell_range [dict get $complements $cell]]
set netlist_file [open $netlist_name w]
puts -nonewline $netlist_file $netlist
close $netlist_file
puts "$name in front of $register: $cell replaced by [dict get $complements $cell]"
