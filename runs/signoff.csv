name,figure,value
scaler_partition,bench_output_pixels_per_clock,2
scaler_partition,bench_restart_source_frames,1
scaler_partition,bench_running_pixel_errors,0
scaler_partition,cell_area_um2,585278
scaler_partition,core_area_um2,2.6668e+06
scaler_partition,die_area_um2,2.71971e+06
scaler_partition,excepted_endpoints,1438
scaler_partition,exceptions,18
scaler_partition,hold_slack_ns,0.102789
scaler_partition,max_delays_ns,52.5
scaler_partition,period_ns,10
scaler_partition,power_mw,11.9873
scaler_partition,setup_slack_ns,1.62227
scaler_partition,synth_cells,24099
scaler_partition,timed_endpoints,26838
scaler_partition,wire_length_um,1.7958e+06
shelduck_scl,bench_output_pixels_per_clock,2
shelduck_scl,bench_restart_source_frames,1
shelduck_scl,bench_running_pixel_errors,0
shelduck_scl,cell_area_um2,597874
shelduck_scl,core_area_um2,1.20111e+07
shelduck_scl,die_area_um2,1.21221e+07
shelduck_scl,excepted_endpoints,2962
shelduck_scl,exceptions,23
shelduck_scl,hold_slack_ns,0.136872
shelduck_scl,max_delays_ns,97.314
shelduck_scl,period_ns,10
shelduck_scl,power_mw,62.8103
shelduck_scl,setup_slack_ns,0.668621
shelduck_scl,synth_cells,19369
shelduck_scl,timed_endpoints,25203
shelduck_scl,wire_length_um,3.0477e+06
