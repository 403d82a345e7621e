# the shift check's writer gives the simulation netlist, the chain table and
# the register order; this adds what the capture needs
source [file join [file dirname [info script]] .. scan_shift write_netlist.tcl]

# constant on a register's D pin, or - when logic drives it
proc tied_value {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return -
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
      return 0
    }
    if {[string match TIEHI* [$master getName]]} {
      return 1
    }
  }
  return -
}

# each register with the inverters in front of its scan input, and each
# chain's inverters between the last register and the scan output
set table [open $out_dir/capture_registers.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  while 1 {
    lassign [lindex [chain_loads $net] 0] kind object inversion
    if {$kind eq "port"} {
      puts $table "end $chain $inversion"
      break
    }
    set inst [$object getInst]
    incr position
    puts $table "register $chain $position $inversion [tied_value $inst] [verilog_name $inst]"
    set net [[$inst findITerm QN] getNet]
  }
}

# macros and the sensor, whose outputs the testbench drives
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $table "macro [[$inst getMaster] getName] [verilog_name $inst]"
  }
}
close $table
puts "capture table: [tcl::mathop::+ {*}$chain_lengths] registers"
