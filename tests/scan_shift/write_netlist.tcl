source [file join [file dirname [info script]] .. .. flow settings.tcl]

set database [file normalize [setting_from_env VAM_SCAN_DB $project_dir/build/flow/place.odb]]
set out_dir [file normalize [setting_from_env VAM_SCAN_BUILD $project_dir/build/scan_shift]]
file mkdir $out_dir
read_stage_db $database
set block [ord::get_db_block]

# chains traced from each scan input through SI and QN, counting the
# inverters that repair may have put on a chain net
proc repeater_inversion {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return -1
}

proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inversion [repeater_inversion $inst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm $inversions]
      } elseif {$inversion >= 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + $inversion}]]
          }
        }
      }
    }
  }
  return $found
}

# the database escapes the brackets of a bus bit, the netlist does not
proc verilog_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set chain_lengths {}
set chain_table [open $out_dir/chains.txt w]
set register_table [open $out_dir/chain_registers.txt w]
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set inversions 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain forks or stops after $length registers: [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind object inversion
    incr inversions $inversion
    if {$kind eq "port"} {
      if {$object ne $scan_out} {
        error "scan chain $chain ends on [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    incr length
    if {$length > $instance_count} {
      error "scan chain $chain does not end"
    }
    puts $register_table "$chain $length [verilog_name $inst]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain stops at [verilog_name $inst], whose QN is open"
    }
  }
  puts $chain_table "$chain $length $inversions"
  lappend chain_lengths $length
}
close $chain_table
close $register_table

# the scan stage's report must give the same lengths
set report_file [file join [file dirname $database] reports scan_chains.rpt]
set report [open $report_file]
set reported {}
foreach line [split [read $report] \n] {
  if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
    lappend reported $length
  }
}
close $report
if {$reported ne $chain_lengths} {
  error "traced chain lengths {$chain_lengths} differ from {$reported} in $report_file"
}
puts "scan chains: $chain_lengths registers"

# the kit has behavioural models for RVT only, and every threshold flavour of
# a cell has the same logic, so the netlist is given RVT masters
set written_netlist $out_dir/vam_written.v
write_verilog $written_netlist
set netlist_file [open $written_netlist]
set netlist [regsub -all {_ASAP7_75t_(L|SL)\M} [read $netlist_file] _ASAP7_75t_R]
close $netlist_file

# each register is simulated inside a shell that delays its output, because a
# register that zero-delay clock buffers, the clock gate or the test clock mux
# reach later in the same time step would otherwise sample its neighbour's new
# value
set register_masters {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set register_masters [regsub {_ASAP7_75t_(L|SL)$} [$master getName] _ASAP7_75t_R] 1
    incr registers
  }
}
if {$registers != [tcl::mathop::+ {*}$chain_lengths]} {
  error "[tcl::mathop::+ {*}$chain_lengths] of $registers registers are on the scan chains"
}
set register_masters [lsort [dict keys $register_masters]]
set netlist [regsub -all "\\m([join $register_masters |])\\M" $netlist {\1_delayed}]
set netlist_file [open $out_dir/vam.v w]
puts -nonewline $netlist_file $netlist
close $netlist_file
puts "register cells: $register_masters"
