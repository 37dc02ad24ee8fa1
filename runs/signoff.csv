name,figure,value
toe_slice,bench_port_beats_per_kcycle,999
toe_slice,bench_read_latency_max_cycles,6
toe_slice,bench_retire_per_kcycle,481
toe_slice,cell_area_um2,8666.13
toe_slice,core_area_um2,42819.9
toe_slice,die_area_um2,44641.4
toe_slice,excepted_endpoints,6
toe_slice,exceptions,4
toe_slice,hold_slack_ns,0.002177
toe_slice,max_delays_ns,0.4
toe_slice,period_ns,1.111
toe_slice,power_mw,193.376
toe_slice,setup_slack_ns,0.015614
toe_slice,synth_cells,49301
toe_slice,timed_endpoints,94378
toe_slice,wire_length_um,522992
