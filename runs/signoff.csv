name,figure,value
tgl,bench_activity_end_ns,7399
tgl,bench_bist_cycles,5141
tgl,bench_decrement_rate_pct,100
tgl,bench_launch_rate_pct,100
tgl,bench_wake_latency_cycles,10
tgl,cell_area_um2,12119.2
tgl,core_area_um2,42454
tgl,die_area_um2,44355.6
tgl,die_aspect,1.6
tgl,excepted_endpoints,146
tgl,exceptions,9
tgl,hold_slack_ns,0.005328
tgl,max_delays_ns,1.25
tgl,multicycles,15
tgl,period_ns,1.25
tgl,power_mw,95.3292
tgl,setup_slack_ns,0.015766
tgl,synth_cells,88176
tgl,timed_endpoints,100857
tgl,wire_length_um,852931
