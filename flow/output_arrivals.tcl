# Earliest and latest arrival at each output after the launching edge, for
# every clock that enters at a port. write_timing_model writes the latest alone,
# and early_model.py takes the earliest from here. The caller leaves out the
# port loads and derates, as the model writer does.
proc write_output_arrivals {file_name mode corner} {
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend port_clocks [get_name $clock]
      }
    }
  }
  if {![llength $port_clocks]} {
    error "no clock enters at a port"
  }

  set arrivals {}
  foreach clock [lsort -unique $port_clocks] {
    foreach side {min max} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [all_outputs] -path_delay $side \
                       -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
          set start [[$end path] start_path]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> start_clock mark]} {
            error "unparsed path tag: [$start tag]"
          }
          set launch [[sta::find_clock $start_clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set arrival [sta::time_sta_ui [expr {[[$end path] arrival] - $launch}]]
          dict set arrivals "[get_full_name [$end pin]] $clock $edge" $side $arrival
        }
      }
    }
  }

  set output [open $file_name w]
  puts $output "# mode $mode, corner $corner"
  dict for {key sides} $arrivals {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      error "output [lindex $key 0] from [lindex $key 1] ([lindex $key 2]) has one side only"
    }
    puts $output [format "output\t%s\t%.3f\t%.3f" [join $key \t] [dict get $sides min] [dict get $sides max]]
  }
  puts $output "# complete"
  close $output
}
