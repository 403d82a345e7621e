# markers of a detailed_route -output_drc report, each a list of rule, layer,
# box in um and sources; a missing report or a line that does not parse stops
# the reader
proc read_router_markers {report} {
  if {![file exists $report]} {
    error "$report: no router report"
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set markers {}
  set rule ""
  set sources ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> rule]} {
      set sources ""
      continue
    }
    if {$rule ne "" && [regexp {^srcs:(.*)$} $line -> sources]} {
      set sources [string trim $sources]
      continue
    }
    if {$rule ne "" && [regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
          $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $rule $layer $x0 $y0 $x1 $y1 $sources]
      set rule ""
      continue
    }
    error "$report: unparsed line: $line"
  }
  return $markers
}

# The ECO stage stops on any marker. With keep set it goes on, and the final
# report marks the routing as failing.
proc check_router_markers {report keep} {
  set markers [read_router_markers $report]
  set counts [dict create]
  foreach marker $markers {
    dict incr counts [lrange $marker 0 1]
  }
  dict for {key count} $counts {
    puts [format "  %-24s %-4s %d" {*}$key $count]
  }
  set total [llength $markers]
  if {$total > 0 && !$keep} {
    error "$total router markers left by the ECO routing ($report)"
  }
  puts "router markers: $total[expr {$total > 0 ? ", kept (ECO_KEEP_MARKERS=1)" : ""}]"
  return $total
}
