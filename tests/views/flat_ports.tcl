source [file join [file dirname [info script]] flat_session.tcl]

# Boundary of the timing model: the mode's clocks and case analysis with the
# clocks propagated, and no port driver, port load, port delay or derate. The
# model writer sets the last four aside, so they are skipped while the SDC is read.
set sdc [required_file VIEWS_SDC]
set output_file $::env(VIEWS_OUT)
set skipped {set_driving_cell set_load set_input_delay set_output_delay set_timing_derate}
foreach command $skipped {
  rename $command sdc_$command
  proc $command {args} {}
}
# shift leaves scan_en free, as the model writer does
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value ports} {
    foreach port $ports {
      if {[get_full_name $port] ne "scan_en"} {
        sdc_set_case_analysis $value $port
      }
    }
  }
  lappend skipped set_case_analysis
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
foreach command $skipped {
  rename $command {}
  rename sdc_$command $command
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# clocks that enter at a port, and the data ports
set port_clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend port_clocks [get_name $clock]
      lappend clock_ports [get_full_name $source]
    }
  }
}
if {![llength $port_clocks]} {
  puts "FAIL no clock enters at a port"
  exit 1
}
set launch_clock [lindex $port_clocks 0]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $launch_clock $inputs
set_output_delay 0 -clock $launch_clock [all_outputs]

set output [open $output_file w]
puts $output "# mode $mode, corner $corner"

# Setup at each input is the data arrival less the capture clock's latency, plus
# the register's own margin, and hold the other way round. The arrival is the
# path's own, without the cycle offset of a launch by the other clock.
set internal {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} kind {setup hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        set clock [get_name [$end target_clk]]
        if {$clock ni $port_clocks} {
          dict set internal "$name $clock" 1
          continue
        }
        set data [[$end path] arrival]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set figure [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
          dict set worst $clock $figure
        }
      }
      dict for {clock figure} $worst {
        puts $output "$kind\t$name\t$clock\t$edge\t[ps $figure]"
      }
    }
  }
}

# clock to output: latest and earliest arrival at each output after the launching edge
foreach clock $port_clocks {
  foreach side {max min} kind {clock_to_output early_clock_to_output} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [all_outputs] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> start_clock mark]} {
          puts "FAIL unparsed path tag: [$start tag]"
          exit 1
        }
        set launch [[sta::find_clock $start_clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set name [get_full_name [$end pin]]
        puts $output "$kind\t$name\t$clock\t$edge\t[ps [expr {[[$end path] arrival] - $launch}]]"
      }
    }
  }
}

# registers on internal clocks, which a model of the block cannot name
dict for {key value} $internal {
  puts $output "internal\t[join $key \t]"
}
puts $output "# complete"
close $output
puts "wrote $output_file"
