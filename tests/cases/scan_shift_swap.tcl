# registers 200 and 600 of chain 3 trade scan inputs, so the 400 registers
# from 200 to 599 leave the chain and form a ring of their own
lassign $argv netlist_name registers_name
set chain 3
set positions {200 600}

set registers {}
set registers_file [open $registers_name]
foreach line [split [read $registers_file] \n] {
  lassign [split $line " "] line_chain position name
  if {$line_chain eq $chain && $position in $positions} {
    lappend registers $name
  }
}
close $registers_file
if {[llength $registers] != 2} {
  error "chain $chain has no registers at $positions in $registers_name"
}

set netlist_file [open $netlist_name]
set netlist [read $netlist_file]
close $netlist_file

# the scan input net of each register, from its instance name, escaped or plain
set ranges {}
foreach name $registers {
  set start [string first "\\$name " $netlist]
  if {$start < 0} {
    set start [string first " $name (" $netlist]
  }
  set end [string first ";" $netlist $start]
  if {$start < 0 || ![regexp -indices -start $start {\.SI\(([^)]*)\)} $netlist -> range] || [lindex $range 0] > $end} {
    error "no scan input of $name in $netlist_name"
  }
  lappend ranges $range
}

# the later range is replaced first, so that the earlier one stays in place
lassign $ranges first second
set first_net [string range $netlist {*}$first]
set second_net [string range $netlist {*}$second]
foreach {range net} [lsort -integer -decreasing -stride 2 -index {0 0} [list $first $second_net $second $first_net]] {
  set netlist [string replace $netlist {*}$range $net]
}

set netlist_file [open $netlist_name w]
puts -nonewline $netlist_file $netlist
close $netlist_file
puts "scan inputs of [join $registers { and }] swapped"
