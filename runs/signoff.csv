name,figure,value
trisoup_recon,bench_block_interval_cycles,5.87
trisoup_recon,bench_edge8_ray_cycles,191.92
trisoup_recon,bench_lanes,6
trisoup_recon,bench_record_to_triangles_cycles,37
trisoup_recon,cell_area_um2,15416.3
trisoup_recon,core_area_um2,47038
trisoup_recon,die_area_um2,48050
trisoup_recon,edge8_ray_tests,1151.52
trisoup_recon,excepted_endpoints,508
trisoup_recon,exceptions,14
trisoup_recon,hold_slack_ns,-0.054509
trisoup_recon,max_delays_ns,0.709
trisoup_recon,period_ns,0.709
trisoup_recon,power_mw,299.667
trisoup_recon,setup_slack_ns,0.027924
trisoup_recon,synth_cells,84028
trisoup_recon,timed_endpoints,90678
trisoup_recon,wire_length_um,717895
