name,figure,value
vam,bench_completion_latency_max,3
vam,bench_cycles,20655
vam,bench_peak_updates_per_kcycle,1000
vam,bench_register_transfer_cycles_max,22
vam,bench_relocation_hit_latency,7
vam,bench_relocation_release_latency,3
vam,bench_segment_starved_cycles,0
vam,bench_updates_per_kcycle,991
vam,bench_victim_wait_max,4126
vam,bench_victims_taken,49
vam,cell_area_um2,11605
vam,core_area_um2,68822.3
vam,die_area_um2,71155.1
vam,excepted_endpoints,0
vam,exceptions,4
vam,hold_slack_ns,0.005326
vam,period_ns,1.176
vam,power_mw,155.059
vam,setup_slack_ns,0.028282
vam,synth_cells,76772
vam,timed_endpoints,55766
vam,wire_length_um,733546
