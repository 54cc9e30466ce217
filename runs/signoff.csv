name,figure,value
lodgepole,bench_bypass_latency_cycles,1
lodgepole,bench_cycles,7010
lodgepole,bench_macs_per_cycle_x100,1709
lodgepole,bench_read_latency_cycles,4
lodgepole,bench_workload_from_ns,1895
lodgepole,bench_workload_to_ns,7670
lodgepole,bench_ws_pass_cycles,289
lodgepole,cell_area_um2,11053.8
lodgepole,core_area_um2,42493.4
lodgepole,die_area_um2,44318.5
lodgepole,excepted_endpoints,3416
lodgepole,exceptions,13
lodgepole,hold_slack_ns,0.005541
lodgepole,max_delays_ns,4.889
lodgepole,period_ns,0.889
lodgepole,power_mw,118.013
lodgepole,setup_slack_ns,0.055875
lodgepole,synth_cells,71449
lodgepole,timed_endpoints,70305
lodgepole,wire_length_um,441340
