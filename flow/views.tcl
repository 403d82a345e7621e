source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_libs.tcl]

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

# Shift leaves scan_en free. Held at 1 it leaves the kit's clock gate only its
# falling-edge arcs in OpenSTA, so the 288 bus registers behind the gate would
# get no rising edge, and the model no arc at bus_in_data, bus_out_data or the
# scan input of the chain that starts at one of them.
if {$mode eq "shift"} {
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
write_timing_model -library_name $model -cell_name $design $view_dir/$model.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
