source [file join [file dirname [info script]] settings.tcl]

# hold buffers in front of the sensor registers' inputs, and in the whole design
read_db [setting_from_env VAM_SENSOR_DB $build_dir/final.odb]
set block [ord::get_db_block]

set clock_nets [list [[[$block findInst u_sensor/u_mux/u_mux] findITerm Y] getNet]]
set registers {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend registers $inst
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}
set registers [lsort -unique $registers]

set sensor_buffers 0
foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr sensor_buffers
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
set all_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all_buffers
  }
}
puts "sensor registers [llength $registers], hold buffers at their inputs $sensor_buffers, hold buffers in all $all_buffers, instances [llength [$block getInsts]]"
