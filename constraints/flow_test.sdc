# read by the flow after func.sdc, from the clock tree on; sign-off does not read it

# The flow leaves scan_en and test_mode free so that shift paths get hold repair.
# Their setup at the functional period is not a real path: function holds both
# at 0, and shift mode times them at the test clock's period.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# In shift the sensor registers take the test clock through the mux, and in
# function scan_en is held at 0, so hold from scan_en is never checked against
# the divided clock. Their scan data keeps its hold check: sign-off times SI
# against the divided clock in function mode too.
set sensor_registers [all_registers -clock sns_clk -edge_triggered]
set_false_path -hold -from [get_ports scan_en] -to $sensor_registers
