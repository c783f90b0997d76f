name,figure,value
trisoup_recon,bench_block_interval_cycles,12
trisoup_recon,bench_block_interval_mean_cycles,12
trisoup_recon,bench_edge8_ray_cycles,191.92
trisoup_recon,bench_empty_block_interval_cycles,5.87
trisoup_recon,bench_lanes,6
trisoup_recon,bench_record_to_triangles_cycles,37
trisoup_recon,bench_record_to_triangles_stream_cycles,6278
trisoup_recon,cell_area_um2,15492.7
trisoup_recon,core_area_um2,46872.5
trisoup_recon,die_area_um2,47870.4
trisoup_recon,edge8_ray_tests,1151.52
trisoup_recon,excepted_endpoints,381
trisoup_recon,exceptions,15
trisoup_recon,hold_slack_ns,0.010371
trisoup_recon,max_delays_ns,2.625
trisoup_recon,period_ns,0.625
trisoup_recon,power_mw,111.334
trisoup_recon,setup_slack_ns,0.008118
trisoup_recon,synth_cells,81791
trisoup_recon,timed_endpoints,93062
trisoup_recon,wire_length_um,634492
