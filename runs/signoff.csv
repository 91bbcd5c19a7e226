name,figure,value
tgl,bench_bist_cycles,5141
tgl,bench_decrement_rate_pct,100
tgl,bench_launch_rate_pct,100
tgl,bench_wake_latency_cycles,10
tgl,cell_area_um2,10476.9
tgl,core_area_um2,42454
tgl,die_area_um2,44355.6
tgl,die_aspect,1.6
tgl,excepted_endpoints,146
tgl,exceptions,8
tgl,hold_slack_ns,0.005831
tgl,max_delays_ns,1.25
tgl,multicycles,15
tgl,period_ns,1.25
tgl,power_mw,93.6158
tgl,setup_slack_ns,0.018417
tgl,synth_cells,73787
tgl,timed_endpoints,91763
tgl,wire_length_um,741554
