name,figure,value
dsp_core,bench_cycles,129566
dsp_core,bench_program_end_ns,808630
dsp_core,bench_program_start_ns,595690
dsp_core,bench_simd_ops_per_cycle,1
dsp_core,cell_area_um2,524262
dsp_core,core_area_um2,1.64915e+06
dsp_core,die_area_um2,1.68913e+06
dsp_core,excepted_endpoints,1240
dsp_core,exceptions,10
dsp_core,hold_slack_ns,0.045686
dsp_core,max_delays_ns,8.7
dsp_core,period_ns,8.7
dsp_core,power_mw,26.8048
dsp_core,setup_slack_ns,0.129651
dsp_core,synth_cells,28432
dsp_core,timed_endpoints,16535
dsp_core,wire_length_um,2.88998e+06
dsp_core_125,bench_cycles,145209
dsp_core_125,bench_program_end_ns,824970
dsp_core_125,bench_program_start_ns,629110
dsp_core_125,bench_simd_ops_per_cycle,1
dsp_core_125,cell_area_um2,550124
dsp_core_125,core_area_um2,1.64915e+06
dsp_core_125,die_area_um2,1.68913e+06
dsp_core_125,excepted_endpoints,1306
dsp_core_125,exceptions,10
dsp_core_125,hold_slack_ns,0.036836
dsp_core_125,max_delays_ns,8
dsp_core_125,period_ns,8
dsp_core_125,power_mw,24.087
dsp_core_125,setup_slack_ns,0.342409
dsp_core_125,synth_cells,28712
dsp_core_125,timed_endpoints,16987
dsp_core_125,wire_length_um,2.96922e+06
dsp_core_125_fix,bench_cycles,145209
dsp_core_125_fix,bench_program_end_ns,824970
dsp_core_125_fix,bench_program_start_ns,629110
dsp_core_125_fix,bench_simd_ops_per_cycle,1
dsp_core_125_fix,cell_area_um2,543654
dsp_core_125_fix,core_area_um2,1.64915e+06
dsp_core_125_fix,die_area_um2,1.68913e+06
dsp_core_125_fix,excepted_endpoints,1276
dsp_core_125_fix,exceptions,10
dsp_core_125_fix,hold_slack_ns,0.058131
dsp_core_125_fix,max_delays_ns,8
dsp_core_125_fix,period_ns,8
dsp_core_125_fix,power_mw,24.1076
dsp_core_125_fix,setup_slack_ns,0.13096
dsp_core_125_fix,synth_cells,28747
dsp_core_125_fix,timed_endpoints,17013
dsp_core_125_fix,wire_length_um,3.16415e+06
dsp_core_2k,bench_cycles,129566
dsp_core_2k,bench_program_end_ns,808630
dsp_core_2k,bench_program_start_ns,595690
dsp_core_2k,bench_simd_ops_per_cycle,1
dsp_core_2k,cell_area_um2,532407
dsp_core_2k,core_area_um2,1.89119e+06
dsp_core_2k,die_area_um2,1.93459e+06
dsp_core_2k,excepted_endpoints,1306
dsp_core_2k,exceptions,10
dsp_core_2k,hold_slack_ns,0.047798
dsp_core_2k,max_delays_ns,8.7
dsp_core_2k,period_ns,8.7
dsp_core_2k,power_mw,24.8768
dsp_core_2k,setup_slack_ns,0.126065
dsp_core_2k,synth_cells,28765
dsp_core_2k,timed_endpoints,16743
dsp_core_2k,wire_length_um,2.98067e+06
dsp_core_2k_fix,bench_cycles,129566
dsp_core_2k_fix,bench_program_end_ns,808630
dsp_core_2k_fix,bench_program_start_ns,595690
dsp_core_2k_fix,bench_simd_ops_per_cycle,1
dsp_core_2k_fix,cell_area_um2,541954
dsp_core_2k_fix,core_area_um2,1.89119e+06
dsp_core_2k_fix,die_area_um2,1.93459e+06
dsp_core_2k_fix,excepted_endpoints,1276
dsp_core_2k_fix,exceptions,10
dsp_core_2k_fix,hold_slack_ns,0.051054
dsp_core_2k_fix,max_delays_ns,8.7
dsp_core_2k_fix,period_ns,8.7
dsp_core_2k_fix,power_mw,25.0267
dsp_core_2k_fix,setup_slack_ns,0.333208
dsp_core_2k_fix,synth_cells,28808
dsp_core_2k_fix,timed_endpoints,16769
dsp_core_2k_fix,wire_length_um,2.9941e+06
dsp_core_eco,bench_cycles,129566
dsp_core_eco,bench_program_end_ns,808630
dsp_core_eco,bench_program_start_ns,595690
dsp_core_eco,bench_simd_ops_per_cycle,1
dsp_core_eco,cell_area_um2,524764
dsp_core_eco,core_area_um2,1.64915e+06
dsp_core_eco,die_area_um2,1.68913e+06
dsp_core_eco,excepted_endpoints,1246
dsp_core_eco,exceptions,10
dsp_core_eco,hold_slack_ns,0.045866
dsp_core_eco,max_delays_ns,8.7
dsp_core_eco,period_ns,8.7
dsp_core_eco,power_mw,26.8349
dsp_core_eco,setup_slack_ns,0.130776
dsp_core_eco,synth_cells,28407
dsp_core_eco,timed_endpoints,16553
dsp_core_eco,wire_length_um,2.89576e+06
dsp_core_fix,bench_cycles,129566
dsp_core_fix,bench_program_end_ns,808630
dsp_core_fix,bench_program_start_ns,595690
dsp_core_fix,bench_simd_ops_per_cycle,1
dsp_core_fix,cell_area_um2,530852
dsp_core_fix,core_area_um2,1.64915e+06
dsp_core_fix,die_area_um2,1.68913e+06
dsp_core_fix,excepted_endpoints,1270
dsp_core_fix,exceptions,10
dsp_core_fix,hold_slack_ns,0.04713
dsp_core_fix,max_delays_ns,8.7
dsp_core_fix,period_ns,8.7
dsp_core_fix,power_mw,21.7941
dsp_core_fix,setup_slack_ns,0.561936
dsp_core_fix,synth_cells,28669
dsp_core_fix,timed_endpoints,16735
dsp_core_fix,wire_length_um,2.87949e+06
dsp_core_metal,bench_cycles,129566
dsp_core_metal,bench_program_end_ns,808630
dsp_core_metal,bench_program_start_ns,595690
dsp_core_metal,bench_simd_ops_per_cycle,1
dsp_core_metal,cell_area_um2,531452
dsp_core_metal,core_area_um2,1.64915e+06
dsp_core_metal,die_area_um2,1.68913e+06
dsp_core_metal,excepted_endpoints,1256
dsp_core_metal,exceptions,10
dsp_core_metal,hold_slack_ns,0.045881
dsp_core_metal,max_delays_ns,8.7
dsp_core_metal,period_ns,8.7
dsp_core_metal,power_mw,26.985
dsp_core_metal,setup_slack_ns,0.131866
dsp_core_metal,synth_cells,28473
dsp_core_metal,timed_endpoints,16579
dsp_core_metal,wire_length_um,2.90527e+06
dsp_core_power,bench_cycles,129566
dsp_core_power,bench_program_end_ns,808630
dsp_core_power,bench_program_start_ns,595690
dsp_core_power,bench_simd_ops_per_cycle,1
dsp_core_power,cell_area_um2,534551
dsp_core_power,core_area_um2,1.64915e+06
dsp_core_power,die_area_um2,1.68913e+06
dsp_core_power,excepted_endpoints,1300
dsp_core_power,exceptions,10
dsp_core_power,hold_slack_ns,0.058614
dsp_core_power,max_delays_ns,8.7
dsp_core_power,period_ns,8.7
dsp_core_power,power_mw,21.9485
dsp_core_power,setup_slack_ns,0.391261
dsp_core_power,synth_cells,28666
dsp_core_power,timed_endpoints,16709
dsp_core_power,wire_length_um,2.9005e+06
dsp_core_spare,bench_cycles,129566
dsp_core_spare,bench_program_end_ns,808630
dsp_core_spare,bench_program_start_ns,595690
dsp_core_spare,bench_simd_ops_per_cycle,1
dsp_core_spare,cell_area_um2,531452
dsp_core_spare,core_area_um2,1.64915e+06
dsp_core_spare,die_area_um2,1.68913e+06
dsp_core_spare,excepted_endpoints,1246
dsp_core_spare,exceptions,10
dsp_core_spare,hold_slack_ns,0.045871
dsp_core_spare,max_delays_ns,8.7
dsp_core_spare,period_ns,8.7
dsp_core_spare,power_mw,26.968
dsp_core_spare,setup_slack_ns,0.130844
dsp_core_spare,synth_cells,28407
dsp_core_spare,timed_endpoints,16553
dsp_core_spare,wire_length_um,2.89818e+06
