set case_dir [file dirname [file normalize [info script]]]
set kit_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
set liberty $kit_liberty
if {[info exists ::env(ICG_SHIFT_LIBERTY)] && $::env(ICG_SHIFT_LIBERTY) ne ""} {
  set liberty $::env(ICG_SHIFT_LIBERTY)
}
puts "liberty: $liberty"

read_liberty $liberty
read_verilog $case_dir/icg_shift.v
link_design icg_shift

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports {bus_in_valid scan_en scan_in bus_in_data}]
set_output_delay -clock clk 0 [get_ports bus_out_data_n]

proc report_gate {label} {
  puts "== $label"
  puts "scan_en [sta::pin_sim_logic_value [get_pins u_icg/SE]], bus_in_valid [sta::pin_sim_logic_value [get_pins u_icg/ENA]]"
  report_edges -from [get_pins u_icg/CLK] -to [get_pins u_icg/GCLK]
  report_disabled_edges
  foreach edge {rise fall} {
    set arrival [get_property [get_pins u_icg/GCLK] arrival_max_$edge]
    puts "data_clk $edge arrival: $arrival"
  }
  puts "clocks at u_reg/CLK: [get_full_name [get_property [get_pins u_reg/CLK] clocks]]"
  check_setup -unconstrained_endpoints
  report_checks -path_delay min -to [get_pins {u_reg/D u_reg/SI}] -unconstrained -format end
}

report_gate "function: scan_en free"

set_case_analysis 1 [get_ports bus_in_valid]
report_gate "function: bus_in_valid at 1"
unset_case_analysis [get_ports bus_in_valid]

set_case_analysis 1 [get_ports scan_en]
report_gate "shift: scan_en at 1"
