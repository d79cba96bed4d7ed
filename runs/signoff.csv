name,figure,value
slice_compositor,bench_cycles_per_pixel,2
slice_compositor,bench_pipeline_cycles,50
slice_compositor,cell_area_um2,1.9918e+06
slice_compositor,core_area_um2,1.00956e+07
slice_compositor,die_area_um2,1.02723e+07
slice_compositor,excepted_endpoints,3409
slice_compositor,exceptions,11
slice_compositor,hold_slack_ns,0.085435
slice_compositor,max_delays_ns,60
slice_compositor,period_ns,10
slice_compositor,power_mw,123.116
slice_compositor,setup_slack_ns,0.197071
slice_compositor,synth_cells,86384
slice_compositor,timed_endpoints,59519
slice_compositor,wire_length_um,5.12598e+06
slice_compositor_eco,bench_cycles_per_pixel,2
slice_compositor_eco,bench_pipeline_cycles,50
slice_compositor_eco,cell_area_um2,1.99477e+06
slice_compositor_eco,core_area_um2,1.00956e+07
slice_compositor_eco,die_area_um2,1.02723e+07
slice_compositor_eco,excepted_endpoints,3409
slice_compositor_eco,exceptions,11
slice_compositor_eco,hold_slack_ns,0.077555
slice_compositor_eco,max_delays_ns,60
slice_compositor_eco,period_ns,10
slice_compositor_eco,power_mw,123.326
slice_compositor_eco,setup_slack_ns,0.192894
slice_compositor_eco,synth_cells,86384
slice_compositor_eco,timed_endpoints,59519
slice_compositor_eco,wire_length_um,5.19864e+06
slice_compositor_eco_metal,bench_cycles_per_pixel,2
slice_compositor_eco_metal,bench_pipeline_cycles,50
slice_compositor_eco_metal,cell_area_um2,1.99477e+06
slice_compositor_eco_metal,core_area_um2,1.00956e+07
slice_compositor_eco_metal,die_area_um2,1.02723e+07
slice_compositor_eco_metal,excepted_endpoints,3409
slice_compositor_eco_metal,exceptions,11
slice_compositor_eco_metal,hold_slack_ns,0.077555
slice_compositor_eco_metal,max_delays_ns,60
slice_compositor_eco_metal,period_ns,10
slice_compositor_eco_metal,power_mw,123.251
slice_compositor_eco_metal,setup_slack_ns,0.189631
slice_compositor_eco_metal,synth_cells,86722
slice_compositor_eco_metal,timed_endpoints,59519
slice_compositor_eco_metal,wire_length_um,5.20899e+06
slice_compositor_metal,bench_cycles_per_pixel,2
slice_compositor_metal,bench_pipeline_cycles,50
slice_compositor_metal,cell_area_um2,1.9918e+06
slice_compositor_metal,core_area_um2,1.00956e+07
slice_compositor_metal,die_area_um2,1.02723e+07
slice_compositor_metal,excepted_endpoints,3409
slice_compositor_metal,exceptions,11
slice_compositor_metal,hold_slack_ns,0.085435
slice_compositor_metal,max_delays_ns,60
slice_compositor_metal,period_ns,10
slice_compositor_metal,power_mw,123.106
slice_compositor_metal,setup_slack_ns,0.193835
slice_compositor_metal,synth_cells,86722
slice_compositor_metal,timed_endpoints,59519
slice_compositor_metal,wire_length_um,5.13638e+06
