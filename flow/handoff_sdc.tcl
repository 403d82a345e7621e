source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_libs.tcl]

# a mode's constraints for one corner, standing alone: the SDC as read on the
# final layout, with each port budget turned from its reference register into a
# plain number
set mode [setting_from_env VAM_HANDOFF_MODE func]
set corner [setting_from_env VAM_VIEW_CORNER slow]
set view_dir [file normalize [setting_from_env VAM_VIEW_DIR $build_dir/views]]
set sdc_file $project_dir/constraints/$mode.sdc
set output_file $view_dir/${design}_${mode}_$corner.sdc
file mkdir $view_dir

read_db $build_dir/final.odb
read_corner_libraries $corner
read_spef $build_dir/final.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints

set raw_file $output_file.raw
write_sdc -digits 4 -no_timestamp $raw_file
set raw [open $raw_file]
set raw_lines [split [read $raw] "\n"]
close $raw
file delete $raw_file

# clock arrival at a register pin, early or late
proc clock_arrival {pin_name clock_name min_max} {
  set pin [lindex [get_pins $pin_name] 0]
  if {$pin eq ""} {
    error "no pin $pin_name"
  }
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] && $path_clock eq $clock_name} {
      lappend arrivals [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    error "no rising $clock_name arrival at $pin_name"
  }
  return [tcl::mathfunc::$min_max {*}$arrivals]
}

# OpenSTA takes the reference register's late arrival for a -max budget and its
# early one for a -min budget, for outputs as for inputs. An output budget is
# subtracted from the arrival.
proc plain_delay {command budget clock pin side} {
  global references
  set early [clock_arrival $pin $clock min]
  set late [clock_arrival $pin $clock max]
  dict set references "$clock $pin" [list $early $late]
  set arrival [expr {$side eq "max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    return [list [expr {$budget + $arrival}] "[format %g $budget] + $clock arrival [format %.1f $arrival]"]
  }
  return [list [expr {$budget - $arrival}] "[format %g $budget] - $clock arrival [format %.1f $arrival]"]
}

set references {}
set body {}
set port_delay {^(set_(?:in|out)put_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] ((?:-(?:min|max|rise|fall|clock_fall|add_delay) )*)-reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{[^\}]+\}\])$}
foreach line $raw_lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  regsub -all {\[get_lib_cells \{[^/\}]+/} $line "\[get_lib_cells \{*/" line
  if {![string match "*-reference_pin*" $line]} {
    lappend body $line
    continue
  }
  if {![regexp $port_delay $line -> command budget clock options pin ports]} {
    error "unparsed reference: $line"
  }
  set sides {}
  foreach side {min max} {
    if {"-$side" in $options} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
  foreach side $sides {
    lassign [plain_delay $command $budget $clock $pin $side] delay note
    lappend body [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s ;# %s" \
      $command $delay $clock $side [expr {[llength $options] ? "[join $options] " : ""}] $ports $note]
  }
}

set output [open $output_file w]
puts $output "# $design, mode $mode at the $corner corner, from constraints/$mode.sdc on the final layout"
puts $output "# Port delays are in ps from the clock edge at the port. Each was a budget from the"
puts $output "# clock arrival at a reference register near the mean, so the arrival is added to"
puts $output "# an input budget and taken from an output budget, as written beside each line."
dict for {key arrivals} $references {
  lassign $key clock pin
  lassign $arrivals early late
  puts $output [format "#   %s at %s: early %.1f ps, late %.1f ps" $clock $pin $early $late]
}
puts $output ""
puts $output [join $body "\n"]
close $output
puts "wrote $output_file"
