name,figure,value
tlas,bench_cycles,9891
tlas,bench_slice_cycles_per_ray,18
tlas,cell_area_um2,17179.8
tlas,core_area_um2,58378.3
tlas,die_area_um2,60529.2
tlas,excepted_endpoints,25738
tlas,exceptions,32
tlas,hold_slack_ns,0.007499
tlas,max_delays_ns,5.68
tlas,period_ns,0.68
tlas,power_mw,227.865
tlas,setup_slack_ns,0.011029
tlas,synth_cells,84898
tlas,timed_endpoints,101343
tlas,wire_length_um,1.1388e+06
