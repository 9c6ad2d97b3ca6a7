name,figure,value
tlas,bench_cycles,9897
tlas,bench_slice_cycles_per_ray,18
tlas,cell_area_um2,14841.5
tlas,core_area_um2,55537.4
tlas,die_area_um2,57635.8
tlas,excepted_endpoints,18930
tlas,exceptions,32
tlas,hold_slack_ns,0.009427
tlas,max_delays_ns,5.68
tlas,period_ns,0.68
tlas,power_mw,147.452
tlas,setup_slack_ns,0.004778
tlas,synth_cells,72883
tlas,timed_endpoints,98863
tlas,wire_length_um,1.09178e+06
