name,figure,value
dsp_core,bench_cycles,129530
dsp_core,bench_program_end_ns,808170
dsp_core,bench_program_start_ns,595690
dsp_core,bench_simd_ops_per_cycle,1
dsp_core,cell_area_um2,529155
dsp_core,core_area_um2,1.63923e+06
dsp_core,die_area_um2,1.67909e+06
dsp_core,excepted_endpoints,1234
dsp_core,exceptions,10
dsp_core,hold_slack_ns,0.05579
dsp_core,max_delays_ns,8.7
dsp_core,period_ns,8.7
dsp_core,power_mw,26.7089
dsp_core,setup_slack_ns,-0.516873
dsp_core,synth_cells,28444
dsp_core,timed_endpoints,16245
dsp_core,wire_length_um,2.91706e+06
