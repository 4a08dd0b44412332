name,figure,value
wave_packer,bench_close_latency_cycles,8
wave_packer,bench_cycles,2399
wave_packer,bench_triangle_stall_phases,4
wave_packer,bench_triangles_per_cycle,2.001
wave_packer,bench_triangles_per_cycle_degenerate,2.003
wave_packer,bench_triangles_per_cycle_fan,2.003
wave_packer,bench_triangles_per_cycle_mixed,2.003
wave_packer,bench_triangles_per_cycle_pool,2.003
wave_packer,bench_triangles_per_cycle_strip,2.003
wave_packer,bench_triangles_per_cycle_two_triangle_draws,0.83
wave_packer,bench_triangles_per_cycle_unique,2.003
wave_packer,bench_triangles_per_cycle_v12_t4,1.732
wave_packer,bench_triangles_per_cycle_v15_t5,2.01
wave_packer,bench_triangles_per_cycle_v64_t2,1.223
wave_packer,bench_triangles_per_cycle_v6_t64,1.223
wave_packer,bench_triangles_per_cycle_v9_t3,1.356
wave_packer,cell_area_um2,7876.9
wave_packer,core_area_um2,17873
wave_packer,die_area_um2,19071.6
wave_packer,excepted_endpoints,4228
wave_packer,exceptions,9
wave_packer,hold_slack_ns,0.008634
wave_packer,max_delays_ns,13.611
wave_packer,period_ns,1.111
wave_packer,power_mw,42.0648
wave_packer,setup_slack_ns,0.002416
wave_packer,synth_cells,55205
wave_packer,timed_endpoints,26028
wave_packer,wire_length_um,464143
wave_packer_1_1,bench_close_latency_cycles,8
wave_packer_1_1,bench_cycles,2399
wave_packer_1_1,bench_triangle_stall_phases,4
wave_packer_1_1,bench_triangles_per_cycle,2.001
wave_packer_1_1,bench_triangles_per_cycle_degenerate,2.003
wave_packer_1_1,bench_triangles_per_cycle_fan,2.003
wave_packer_1_1,bench_triangles_per_cycle_mixed,2.003
wave_packer_1_1,bench_triangles_per_cycle_pool,2.003
wave_packer_1_1,bench_triangles_per_cycle_strip,2.003
wave_packer_1_1,bench_triangles_per_cycle_unique,2.003
wave_packer_1_1,cell_area_um2,7675.87
wave_packer_1_1,core_area_um2,17873
wave_packer_1_1,die_area_um2,19071.6
wave_packer_1_1,excepted_endpoints,4230
wave_packer_1_1,exceptions,9
wave_packer_1_1,hold_slack_ns,0.005981
wave_packer_1_1,max_delays_ns,13.611
wave_packer_1_1,period_ns,1.111
wave_packer_1_1,power_mw,41.6631
wave_packer_1_1,setup_slack_ns,0.007899
wave_packer_1_1,synth_cells,55599
wave_packer_1_1,timed_endpoints,26022
wave_packer_1_1,wire_length_um,461500
wave_packer_1_2,bench_close_latency_cycles,8
wave_packer_1_2,bench_cycles,2399
wave_packer_1_2,bench_triangle_stall_phases,4
wave_packer_1_2,bench_triangles_per_cycle,2.001
wave_packer_1_2,bench_triangles_per_cycle_degenerate,2.003
wave_packer_1_2,bench_triangles_per_cycle_fan,2.003
wave_packer_1_2,bench_triangles_per_cycle_mixed,2.003
wave_packer_1_2,bench_triangles_per_cycle_pool,2.003
wave_packer_1_2,bench_triangles_per_cycle_strip,2.003
wave_packer_1_2,bench_triangles_per_cycle_unique,2.003
wave_packer_1_2,cell_area_um2,7808.35
wave_packer_1_2,core_area_um2,17873
wave_packer_1_2,die_area_um2,19071.6
wave_packer_1_2,excepted_endpoints,4230
wave_packer_1_2,exceptions,9
wave_packer_1_2,hold_slack_ns,0.006136
wave_packer_1_2,max_delays_ns,13.611
wave_packer_1_2,period_ns,1.111
wave_packer_1_2,power_mw,41.669
wave_packer_1_2,setup_slack_ns,0.007844
wave_packer_1_2,synth_cells,55599
wave_packer_1_2,timed_endpoints,26022
wave_packer_1_2,wire_length_um,463397
wave_packer_1_3,bench_close_latency_cycles,8
wave_packer_1_3,bench_cycles,2399
wave_packer_1_3,bench_triangle_stall_phases,4
wave_packer_1_3,bench_triangles_per_cycle,2.001
wave_packer_1_3,bench_triangles_per_cycle_degenerate,2.003
wave_packer_1_3,bench_triangles_per_cycle_fan,2.003
wave_packer_1_3,bench_triangles_per_cycle_mixed,2.003
wave_packer_1_3,bench_triangles_per_cycle_pool,2.003
wave_packer_1_3,bench_triangles_per_cycle_strip,2.003
wave_packer_1_3,bench_triangles_per_cycle_unique,2.003
wave_packer_1_3,cell_area_um2,7808.35
wave_packer_1_3,core_area_um2,17873
wave_packer_1_3,die_area_um2,19071.6
wave_packer_1_3,excepted_endpoints,4230
wave_packer_1_3,exceptions,9
wave_packer_1_3,hold_slack_ns,0.006688
wave_packer_1_3,max_delays_ns,13.611
wave_packer_1_3,period_ns,1.111
wave_packer_1_3,power_mw,41.6691
wave_packer_1_3,setup_slack_ns,0.00753
wave_packer_1_3,synth_cells,55337
wave_packer_1_3,timed_endpoints,26022
wave_packer_1_3,wire_length_um,463506
