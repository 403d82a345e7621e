source [file join [file dirname [info script]] settings.tcl]

# netlists of the final database, with and without the physical-only cells
set view_dir [file normalize [setting_from_env VAM_VIEW_DIR $build_dir/views]]
file mkdir $view_dir
read_db $build_dir/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/final.v
write_verilog $view_dir/final_physical.v
