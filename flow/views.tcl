source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_libs.tcl]
source [file join [file dirname [info script]] output_arrivals.tcl]

# hand-off views of the final database: the abstract, and a timing model for
# one mode and one corner a session, since with several corners loaded the fast
# model takes the slow corner's clock latency up to the sensor clock's divider
set corner [setting_from_env VAM_VIEW_CORNER slow]
set mode [setting_from_env VAM_VIEW_MODE func]
set view_dir [file normalize [setting_from_env VAM_VIEW_DIR $build_dir/views]]
file mkdir $view_dir

read_db $build_dir/final.odb
read_corner_libraries $corner
read_spef $build_dir/final.spef

# The port drivers and loads belong to the integrator. A model written with the
# SDC's driving cell counts it into every input arc, and write_timing_model
# keeps the SDC's set_load, which it then counts into every clock-to-output
# table on top of the load the table is looked up at (22 to 31 ps at the slow
# corner on R3's database). Both commands are skipped while the SDC is read.
set boundary {set_driving_cell set_load}
foreach command $boundary {
  rename $command sdc_$command
  proc $command {args} {}
}

# The shift models leave scan_en free, because they alone carry the arcs of
# scan_en itself, which both mode files hold constant. A model with scan_en
# held at 1 (VAM_VIEW_SCAN_EN=held) is written only to be compared with them.
set scan_en [setting_from_env VAM_VIEW_SCAN_EN free]
if {$scan_en ni {free held} || ($scan_en eq "held" && $mode ne "shift")} {
  error "VAM_VIEW_SCAN_EN is $scan_en in mode $mode: free, or held in shift"
}
if {$mode eq "shift" && $scan_en eq "free"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value ports} {
    foreach port $ports {
      if {[get_full_name $port] ne "scan_en"} {
        sdc_set_case_analysis $value $port
      }
    }
  }
  lappend boundary set_case_analysis
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints
foreach command $boundary {
  rename $command {}
  rename sdc_$command $command
}

# the writer sets the port delays and the derates aside; a function model
# keeps the plain name vam_CORNER.lib
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
if {$mode eq "shift" && $scan_en eq "held"} {
  set model ${design}_shift_held_$corner
}
write_timing_model -library_name $model -cell_name $design $view_dir/$model.lib
if {$corner eq "slow" && $mode eq "func" && $scan_en eq "free"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# output arrivals for the early model, without derates as the writer takes them
unset_timing_derate
file mkdir $view_dir/logs
write_output_arrivals $view_dir/logs/${model}_arrivals.tsv $mode $corner
