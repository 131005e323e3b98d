name,figure,value
ofdr,bench_handover_cycles,4
ofdr,bench_latency_cycles,2160
ofdr,bench_sweep_cycles,1024
ofdr,cell_area_um2,3.3869e+06
ofdr,core_area_um2,6.71812e+06
ofdr,die_area_um2,6.94295e+06
ofdr,die_aspect,1.39789
ofdr,excepted_endpoints,348
ofdr,exceptions,18
ofdr,hold_slack_ns,0.095061
ofdr,latency_spread_cycles,0
ofdr,max_delays_ns,7.692
ofdr,period_ns,7.692
ofdr,power_mw,355.97
ofdr,setup_slack_ns,0.28483
ofdr,synth_cells,163575
ofdr,timed_endpoints,121084
ofdr,wire_length_um,9.15721e+06
