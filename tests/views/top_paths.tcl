source [file join [file dirname [info script]] session.tcl]

# the block's timing models between kit registers at the top, the late one
# for setup and the early one for hold
set model [required_file VIEWS_MODEL]
set early_model [required_file VIEWS_EARLY_MODEL]
set netlist [required_file VIEWS_TOP_NETLIST]
set listing [required_file VIEWS_PATHS]
set sdc [required_file VIEWS_SDC]
read_corner_libraries $corner
read_liberty -max $model
read_liberty -min $early_model
read_verilog $netlist
link_design ${top}_top
set block u_$top

# The block's clocks and uncertainty go onto the top's clock ports of the same
# names. Nothing else of the block's SDC applies at the top, and the top adds no
# derate, since the flat figures are taken without one.
set file [open $sdc]
set sdc_lines [split [read $file] "\n"]
close $file
set uncertainty {}
foreach line $sdc_lines {
  if {[regexp {^create_clock .*\[get_ports \{?[^\]\}]+\}?\]$} $line]} {
    eval $line
  }
}
foreach line $sdc_lines {
  if {![string match "set_clock_uncertainty *" $line]} {
    continue
  }
  if {![regexp {^set_clock_uncertainty (-setup |-hold )?([0-9.]+) (\S+)$} $line -> side value target]} {
    puts "FAIL unparsed uncertainty in $sdc: $line"
    exit 1
  }
  set clocks [expr {$target eq {[all_clocks]} ? [all_clocks] : [get_clocks -quiet $target]}]
  if {$clocks eq ""} {
    continue
  }
  eval $line
  foreach clock $clocks {
    foreach check [expr {$side eq "" ? {setup hold} : [string trim [string range $side 1 end]]}] {
      dict set uncertainty [get_name $clock] $check [sta::time_ui_sta $value]
    }
  }
}
if {![llength [all_clocks]]} {
  puts "FAIL no clock of $sdc reaches a port of the top"
  exit 1
}
set_propagated_clock [all_clocks]

proc clock_uncertainty {clock check} {
  global uncertainty
  if {[dict exists $uncertainty $clock $check]} {
    return [dict get $uncertainty $clock $check]
  }
  return 0.0
}

# arrival at one pin of a path
proc pin_arrival {end pin_name} {
  foreach point [get_property $end points] {
    if {[get_full_name [$point pin]] eq $pin_name} {
      return [$point arrival]
    }
  }
  return ""
}

# Capacitance of the top's pins on a block output, early or late, in library
# units. The kit's input pins give a range, whose low end the early paths see.
proc pin_load {block_pin side} {
  set load 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $block_pin]]] {
    if {[get_full_name $pin] eq $block_pin} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0]
    set load [expr {$load + [sta::capacitance_sta_ui [$lib_pin capacitance [sta::cmd_scene] $side]]}]
  }
  return $load
}

set output [open $::env(VIEWS_OUT) w]
puts $output "# mode $mode, corner $corner"
set file [open $listing]
set paths [split [string trim [read $file]] "\n"]
close $file

# Each line gives the top-level slack and the slack with the block's own figure
# taken as zero, so that the flat figure can stand in for the model's.
foreach entry $paths {
  lassign [split $entry "\t"] direction port clock register
  set block_pin $block/$port
  if {$direction eq "input"} {
    foreach side {max min} kind {setup hold} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -from [get_pins $register/CLK] -${edge}_to [get_pins $block_pin] \
                           -path_delay $side -group_path_count 1] 0]
        if {$end eq "" || ![$end is_check] || [get_name [$end target_clk]] ne $clock} {
          puts $output "missing\t$kind\t$port\t$clock\t$edge"
          continue
        }
        # the capture edge is the next one for setup and the same one for hold
        set data [$end data_arrival_time]
        set capture [[$end target_clk_path] arrival]
        if {$kind eq "setup"} {
          set capture [expr {$capture + [[lindex [get_clocks $clock] 0] period]}]
        }
        set margin [clock_uncertainty $clock $kind]
        set outside [expr {$kind eq "setup" ? $capture - $margin - $data : $data - $capture - $margin}]
        puts $output "path\t$kind\t$port\t$clock\t$edge\t[ps [$end slack]]\t[ps $outside]"
      }
    }
  } else {
    foreach side {max min} kind {clock_to_output early_clock_to_output} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_through [get_pins $block_pin] -to [get_pins $register/D] \
                           -path_delay $side -group_path_count 1] 0]
        if {$end eq "" || ![$end is_check] || [get_name [$end target_clk]] ne $clock} {
          puts $output "missing\t$kind\t$port\t$clock\t$edge"
          continue
        }
        set start [[$end path] start_path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> start_clock mark] || $start_clock ne $clock} {
          puts "FAIL unparsed path tag or another clock at $block_pin: [$start tag]"
          exit 1
        }
        set launch [expr {[[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]] + [$end source_clk_latency]}]
        set at_pin [pin_arrival $end $block_pin]
        if {$at_pin eq ""} {
          puts "FAIL no point at $block_pin on the path to $register/D"
          exit 1
        }
        # a later arrival takes setup slack and gives hold slack
        set block_delay [expr {$at_pin - $launch}]
        set outside [expr {$side eq "max" ? [$end slack] + $block_delay : [$end slack] - $block_delay}]
        set load [format %.4f [pin_load $block_pin $side]]
        puts $output "path\t$kind\t$port\t$clock\t$edge\t[ps [$end slack]]\t[ps $outside]\t$load"
      }
    }
  }
}
puts $output "# complete"
close $output
puts "wrote $::env(VIEWS_OUT)"
