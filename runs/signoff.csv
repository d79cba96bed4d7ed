name,figure,value
slice_compositor,bench_cycles_per_pixel,2
slice_compositor,bench_pipeline_cycles,50
slice_compositor,cell_area_um2,2.1109e+06
slice_compositor,core_area_um2,1.00956e+07
slice_compositor,die_area_um2,1.02723e+07
slice_compositor,excepted_endpoints,3416
slice_compositor,exceptions,11
slice_compositor,hold_slack_ns,0.040276
slice_compositor,max_delays_ns,60
slice_compositor,period_ns,10
slice_compositor,power_mw,130.17
slice_compositor,setup_slack_ns,0.352824
slice_compositor,synth_cells,95791
slice_compositor,timed_endpoints,61291
slice_compositor,wire_length_um,5.41059e+06
slice_compositor_eco,bench_cycles_per_pixel,2
slice_compositor_eco,bench_pipeline_cycles,50
slice_compositor_eco,cell_area_um2,2.11359e+06
slice_compositor_eco,core_area_um2,1.00956e+07
slice_compositor_eco,die_area_um2,1.02723e+07
slice_compositor_eco,excepted_endpoints,3416
slice_compositor_eco,exceptions,11
slice_compositor_eco,hold_slack_ns,0.04217
slice_compositor_eco,max_delays_ns,60
slice_compositor_eco,period_ns,10
slice_compositor_eco,power_mw,130.346
slice_compositor_eco,setup_slack_ns,0.350672
slice_compositor_eco,synth_cells,95791
slice_compositor_eco,timed_endpoints,61291
slice_compositor_eco,wire_length_um,5.46596e+06
