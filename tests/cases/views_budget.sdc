# in ps and fF
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 200 [get_ports {din en}]
set_input_delay -clock clk -min 0 [get_ports {din en}]
set_output_delay -clock clk -max 150 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
