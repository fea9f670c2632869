name,figure,value
scaler_partition,bench_output_pixels_per_clock,2
scaler_partition,bench_restart_source_frames,1
scaler_partition,bench_running_pixel_errors,0
scaler_partition,cell_area_um2,570322
scaler_partition,core_area_um2,1.76862e+06
scaler_partition,die_area_um2,2.73301e+06
scaler_partition,excepted_endpoints,1438
scaler_partition,exceptions,18
scaler_partition,hold_slack_ns,0.047789
scaler_partition,max_delays_ns,52.5
scaler_partition,period_ns,10
scaler_partition,power_mw,22.7093
scaler_partition,setup_slack_ns,3.36277
scaler_partition,synth_cells,25153
scaler_partition,timed_endpoints,26656
scaler_partition,wire_length_um,1.69717e+06
shelduck_scl,bench_output_pixels_per_clock,2
shelduck_scl,bench_restart_source_frames,1
shelduck_scl,bench_running_pixel_errors,0
shelduck_scl,cell_area_um2,578146
shelduck_scl,core_area_um2,1.28503e+07
shelduck_scl,die_area_um2,1.29674e+07
shelduck_scl,excepted_endpoints,2864
shelduck_scl,exceptions,22
shelduck_scl,hold_slack_ns,0.062331
shelduck_scl,max_delays_ns,47.314
shelduck_scl,period_ns,10
shelduck_scl,power_mw,120.488
shelduck_scl,setup_slack_ns,0.244992
shelduck_scl,synth_cells,19824
shelduck_scl,timed_endpoints,25047
shelduck_scl,wire_length_um,2.80643e+06
