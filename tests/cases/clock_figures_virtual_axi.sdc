# function mode in which axi_clk is virtual, so that no register or macro is on it

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352
create_generated_clock -name sns_clk -source [get_ports clk] -divide_by 16 [get_pins u_sensor/u_mux/u_mux/Y]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
