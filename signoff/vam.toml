include = ["signoff/vam.limits.toml", "signoff/vam.power.toml"]
design = "design.json"

# 80,000 cells flat: every tool gets twice its time-out
patience = 2

# axi_clk is clk halved from the same source, rising edges together
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/vam/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_slow.lib", typical = "views/thermal_droop_sensor_typical.lib", fast = "views/thermal_droop_sensor_fast.lib" }
model = ["tb/thermal_droop_sensor_model.sv"]

# activity from the workload run in function mode; feed points in the included file
[power]
mode = "func"
workload = "test=workload"

# the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL leaves scan_in unread and ties scan_out low"

# a release decrements the count of a segment, so the page bits of the old location go unread
[[allow]]
what = "unread_input"
names = ["rls_old[0]", "rls_old[1]", "rls_old[2]", "rls_old[3]", "rls_old[4]", "rls_old[5]", "rls_old[6]", "rls_old[7]", "rls_old[8]", "rls_old[9]", "rls_old[10]", "rls_old[11]", "rls_old[12]", "rls_old[13]"]
reason = "the release decrements the segment of rls_old; its page bits [13:0] carry nothing the count store needs"

[[rebuilt]]
committed = "signoff/vam.power.toml"
built = "build/flow/vam.power.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

