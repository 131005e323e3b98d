name,figure,value
ofdr,bench_latency_cycles,2160
ofdr,bench_sweep_cycles,1024
ofdr,cell_area_um2,2.11549e+06
ofdr,core_area_um2,4.41043e+06
ofdr,die_area_um2,4.59296e+06
ofdr,die_aspect,1.3976
ofdr,excepted_endpoints,348
ofdr,exceptions,18
ofdr,hold_slack_ns,0.108563
ofdr,latency_spread_cycles,0
ofdr,max_delays_ns,7.692
ofdr,period_ns,7.692
ofdr,power_mw,238.431
ofdr,setup_slack_ns,0.316637
ofdr,synth_cells,99659
ofdr,timed_endpoints,78158
ofdr,wire_length_um,5.03388e+06
