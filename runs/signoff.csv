name,figure,value
peahen_cmp,bench_block_latency_cycles,9
peahen_cmp,bench_bytes_per_1000_cycles,1000
peahen_cmp,bench_cycles,245146
peahen_cmp,bench_forced_bytes_per_1000_cycles,1000
peahen_cmp,bench_short_records_bytes_per_1000_cycles,1000
peahen_cmp,bench_sustained_from_ns,228347
peahen_cmp,bench_sustained_to_ns,1.7716e+06
peahen_cmp,cell_area_um2,830411
peahen_cmp,core_area_um2,2.0525e+06
peahen_cmp,die_area_um2,2.17687e+06
peahen_cmp,excepted_endpoints,451
peahen_cmp,exceptions,26
peahen_cmp,hold_slack_ns,0.013301
peahen_cmp,max_delays_ns,7
peahen_cmp,period_ns,7.2727
peahen_cmp,power_mw,84.3681
peahen_cmp,setup_slack_ns,0.132254
peahen_cmp,synth_cells,35116
peahen_cmp,timed_endpoints,32512
peahen_cmp,wire_length_um,2.23328e+06
peahen_cmp-force_scheme2,bench_block_latency_cycles,9
peahen_cmp-force_scheme2,bench_bytes_per_1000_cycles,1000
peahen_cmp-force_scheme2,bench_cycles,245084
peahen_cmp-force_scheme2,bench_forced_bytes_per_1000_cycles,1000
peahen_cmp-force_scheme2,bench_short_records_bytes_per_1000_cycles,1000
peahen_cmp-force_scheme2,bench_sustained_from_ns,227891
peahen_cmp-force_scheme2,bench_sustained_to_ns,1.77114e+06
peahen_cmp-force_scheme2,cell_area_um2,841914
peahen_cmp-force_scheme2,core_area_um2,2.0525e+06
peahen_cmp-force_scheme2,die_area_um2,2.17687e+06
peahen_cmp-force_scheme2,excepted_endpoints,413
peahen_cmp-force_scheme2,exceptions,26
peahen_cmp-force_scheme2,hold_slack_ns,0.014266
peahen_cmp-force_scheme2,max_delays_ns,7
peahen_cmp-force_scheme2,period_ns,7.2727
peahen_cmp-force_scheme2,power_mw,84.1482
peahen_cmp-force_scheme2,setup_slack_ns,-0.1267
peahen_cmp-force_scheme2,synth_cells,35067
peahen_cmp-force_scheme2,timed_endpoints,32450
peahen_cmp-force_scheme2,wire_length_um,2.42717e+06
