name,figure,value
tgl,bench_activity_end_ns,7298
tgl,bench_bist_cycles,5141
tgl,bench_decrement_rate_pct,100
tgl,bench_launch_rate_pct,100
tgl,bench_wake_latency_cycles,10
tgl,cell_area_um2,12445.1
tgl,core_area_um2,42454
tgl,die_area_um2,44355.6
tgl,die_aspect,1.6
tgl,excepted_endpoints,146
tgl,exceptions,9
tgl,hold_slack_ns,0.003642
tgl,max_delays_ns,1.25
tgl,multicycles,15
tgl,period_ns,1.25
tgl,power_mw,96.0448
tgl,setup_slack_ns,0.013577
tgl,synth_cells,89852
tgl,timed_endpoints,101565
tgl,wire_length_um,933921
