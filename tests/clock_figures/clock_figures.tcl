source [file join [file dirname [info script]] .. .. flow settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set database $::env(VAM_CLOCK_DB)
set parasitics $::env(VAM_CLOCK_SPEF)
set mode $::env(VAM_CLOCK_MODE)
set corner $::env(VAM_CLOCK_CORNER)
set clock_names $::env(VAM_CLOCK_NAMES)
set rows_file $::env(VAM_CLOCK_ROWS)
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
foreach file [list $database $parasitics $sdc_file {*}[set ${corner}_libs]] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# one corner a session: with both loaded, the fast corner takes the slow
# latency up to the sensor clock's divider
read_db $database
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_spef $parasitics
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is not 1 ps"
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    set_propagated_clock $clock
  }
}
foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] == 0} {
    fail "$mode: $sdc_file defines no clock $name"
  }
}
foreach name {clk axi_clk} {
  if {$name ni $clock_names} {
    fail "$mode: the crossing needs $name among the clocks"
  }
}

proc cell_name {pin_name} {
  return [regsub {/[^/]*$} $pin_name {}]
}

proc clock_of {pin} {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks ($clocks)"
  }
  set name [lindex $clocks 0]
  if {$name ne "" && $name ni $::clock_names} {
    fail "[get_full_name $pin] is on $name, which is not one of $::clock_names"
  }
  return $name
}

# the midpoint of the early and late arrival of the rising edge in ps, or
# nothing where no rising edge arrives
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "[get_full_name $pin]: unread arrival ($early, $late)"
  }
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# A register that drives a generated clock's source (the divider's top bit)
# is the root of that clock, not a sink of its own clock.
set clock_roots {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
      lappend clock_roots [get_full_name $cell]
    }
  }
}

# sinks: macro clock pins, then register clock pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set sinks {}
foreach name $macros {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set clock [clock_of $pin]
      if {$clock eq ""} {
        fail "macro clock pin [get_full_name $pin] has no clock"
      }
      lappend sinks [list $pin $clock macro]
    }
  }
}
# all_registers lists the sensor too, since its view has clocked arcs
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [cell_name [get_full_name $pin]]
  if {$name in $clock_roots || $name in $macros} {
    continue
  }
  set clock [clock_of $pin]
  if {$clock eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend sinks [list $pin $clock register]
  }
}

foreach name $clock_names {
  if {[lsearch -exact -index 1 $sinks $name] < 0} {
    fail "$mode $corner: $name has no sinks"
  }
}
if {[llength $unclocked] > 0} {
  fail "$mode $corner: [llength $unclocked] registers have no clock, the first [lindex $unclocked 0]"
}

set arrivals [dict create]
set missing {}
foreach sink $sinks {
  set pin [lindex $sink 0]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend missing $pin
  } else {
    dict set arrivals [get_full_name $pin] $time
  }
}

# With scan_en held at 1, OpenSTA takes the clock gate's conditional arcs,
# which carry the falling edge only, in place of its unconditional arc, so
# no rising edge reaches the registers behind the gate. Their arrivals are
# read with the port free, and every other sink must read the same.
set freed {}
if {[llength $missing] > 0 && [info exists ::env(VAM_CLOCK_FREE)] && $::env(VAM_CLOCK_FREE) ne ""} {
  foreach {port value} $::env(VAM_CLOCK_FREE) {
    unset_case_analysis [get_ports $port]
    lappend freed $port
  }
  foreach pin $missing {
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$mode $corner: no rising clock at [get_full_name $pin], also with $freed free"
    }
    dict set arrivals [get_full_name $pin] $time
  }
  foreach sink $sinks {
    set pin [lindex $sink 0]
    if {$pin in $missing} {
      continue
    }
    set time [arrival $pin]
    if {$time eq "" || abs($time - [dict get $arrivals [get_full_name $pin]]) > 0.05} {
      fail "$mode $corner: [get_full_name $pin] reads $time with $freed free, [dict get $arrivals [get_full_name $pin]] held"
    }
  }
  foreach {port value} $::env(VAM_CLOCK_FREE) {
    set_case_analysis $value [get_ports $port]
  }
} elseif {[llength $missing] > 0} {
  fail "$mode $corner: no rising clock at [llength $missing] sinks, the first [get_full_name [lindex $missing 0]]"
}

set rows [open $rows_file w]
foreach name $clock_names {
  set times {}
  set earliest ""
  set latest ""
  set registers 0
  set macro_pins 0
  set free_count 0
  foreach sink $sinks {
    lassign $sink pin clock kind
    if {$clock ne $name} {
      continue
    }
    set time [dict get $arrivals [get_full_name $pin]]
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $time]
    }
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $time]
    }
    lappend times $time
    if {$kind eq "macro"} {
      incr macro_pins
    } else {
      incr registers
    }
    if {$pin in $missing} {
      incr free_count
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $rows [format "clock %s %s %s %d %d %d %.1f %.1f %.1f %.1f" $mode $corner $name \
    [llength $times] $registers $macro_pins $low $mean $high [expr {$high - $low}]]
  puts $rows "ends $mode $corner $name [lindex $earliest 0] [lindex $latest 0]"
  if {$free_count > 0} {
    puts $rows "freed $mode $corner $name $free_count $freed"
  }
}

# crossing pairs: an axi_clk register and a clk sink joined by logic, found
# from the axi_clk side, which has about a hundred registers
set clk_pins [dict create]
set clk_cells [dict create]
set axi_pins {}
foreach sink $sinks {
  lassign $sink pin clock kind
  set pin_name [get_full_name $pin]
  if {$clock eq "clk"} {
    dict set clk_pins $pin_name [dict get $arrivals $pin_name]
    dict set clk_cells [cell_name $pin_name] $pin_name
  } elseif {$clock eq "axi_clk" && $kind eq "register"} {
    lappend axi_pins $pin_name
  }
}
set pairs [dict create axi_to_clk {} clk_to_axi {}]
foreach axi_pin $axi_pins {
  set axi_time [dict get $arrivals $axi_pin]
  set cell [sta::find_instance [cell_name $axi_pin]]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach endpoint [get_fanout -from $output -flat -endpoints_only] {
      set endpoint_cell [cell_name [get_full_name $endpoint]]
      if {[dict exists $clk_cells $endpoint_cell]} {
        set clk_pin [dict get $clk_cells $endpoint_cell]
        dict set pairs axi_to_clk [list $axi_pin $clk_pin] [expr {[dict get $clk_pins $clk_pin] - $axi_time}]
      }
    }
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_clock]} {
      continue
    }
    foreach start [get_fanin -to $input -flat -startpoints_only] {
      set clk_pin [get_full_name $start]
      if {[dict exists $clk_pins $clk_pin]} {
        dict set pairs clk_to_axi [list $clk_pin $axi_pin] [expr {[dict get $clk_pins $clk_pin] - $axi_time}]
      }
    }
  }
}

# worst setup and hold slack of the paths from one side's registers to the other's
proc crossing_slack {direction side} {
  set starts {}
  set finishes {}
  foreach pair [dict keys [dict get $::pairs $direction]] {
    lappend starts [cell_name [lindex $pair 0]]
    lappend finishes [cell_name [lindex $pair 1]]
  }
  set starts [lmap name [lsort -unique $starts] {sta::find_instance $name}]
  set finishes [lmap name [lsort -unique $finishes] {sta::find_instance $name}]
  set path [find_timing_paths -from $starts -to $finishes -path_delay $side -group_path_count 1]
  if {[llength $path] != 1} {
    fail "$::mode $::corner: no $side path for $direction"
  }
  set slack [get_property [lindex $path 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$::mode $::corner: unread $side slack for $direction ($slack)"
  }
  return $slack
}

foreach direction {axi_to_clk clk_to_axi} {
  set phases [dict values [dict get $pairs $direction]]
  if {[llength $phases] == 0} {
    fail "$mode $corner: no register pair for $direction"
  }
  set low [tcl::mathfunc::min {*}$phases]
  set high [tcl::mathfunc::max {*}$phases]
  set mean [expr {[tcl::mathop::+ {*}$phases] / [llength $phases]}]
  puts $rows [format "phase %s %s %s %d %.1f %.1f %.1f %.1f %.1f" $mode $corner $direction \
    [llength $phases] $low $mean $high [crossing_slack $direction max] [crossing_slack $direction min]]
}
close $rows
puts "clock figures: $mode $corner done"
