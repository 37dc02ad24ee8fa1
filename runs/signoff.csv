name,figure,value
toe_slice,bench_port_beats_per_kcycle,999
toe_slice,bench_read_latency_max_cycles,6
toe_slice,bench_retire_per_kcycle,481
toe_slice,synth_cells,48278
