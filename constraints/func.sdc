# functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]

# the sensor clock is the divider's top bit, taken through the test clock mux
create_generated_clock -name sns_clk -source [get_ports clk] -divide_by 16 [get_pins u_sensor/u_mux/u_mux/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation: 5% on cells and nets; 10% on the SRAMs, whose only view is typical, and on the
# sensor, whose views carry the analog team's single figures at every corner
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */thermal_droop_sensor]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */thermal_droop_sensor]

# test inputs are held low in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# pass-through bus
set_input_delay {*}$clk_outside -max 650 [get_ports bus_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports bus_in_*]
set_output_delay {*}$clk_outside -max 650 [get_ports bus_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports bus_out_*]

# axi4-lite, half the axi_clk period outside
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 1176 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1176 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# south map-paging ports
set south_inputs [get_ports {miss_ready wb_ready rls_valid rls_kind* rls_tag* rls_old* rls_new*}]
set south_outputs [get_ports {miss_valid miss_kind miss_lba* miss_old* miss_new* miss_tag* wb_valid wb_lba* wb_loc* rls_ready}]
set_input_delay {*}$clk_outside -max 470 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs
set_output_delay {*}$clk_outside -max 470 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# north ports, reset and test
set north_inputs [get_ports {rst_n host_valid host_cmd* rel_valid rel_lba* rel_old* rel_new* rel_tag* seg_valid seg_id* cpl_ready vic_ready test_mode scan_en scan_in*}]
set north_outputs [get_ports {host_ready rel_ready seg_ready cpl_valid cpl_kind* cpl_tag* cpl_loc* vic_valid vic_seg* vic_count* sns_valid sns_mode sns_data* scan_out*}]
set_input_delay {*}$clk_outside -max 530 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 530 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs
