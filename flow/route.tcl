source [file join [file dirname [info script]] settings.tcl]

set grt_db $build_dir/grt.odb
set route_db $build_dir/route.odb

read_stage_db $grt_db
set_routing_layers -signal $signal_layers -clock $clock_layers

# every row filled before routing, so that the router sees the decaps' metal
# the placer fills beside each threshold flavour with that flavour's cells
set fill_cells {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed routing
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/maze.log \
  -save_guide_updates -drc_report_iter_step 1 -verbose 1
write_db $route_db

# parasitics for the timing repair on the routed database, extracted after the
# database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
