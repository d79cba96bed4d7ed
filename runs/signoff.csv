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
