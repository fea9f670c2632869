name,figure,value
scaler_partition,bench_output_pixels_per_clock,2
scaler_partition,bench_restart_source_frames,1
scaler_partition,bench_running_pixel_errors,0
scaler_partition,cell_area_um2,583099
scaler_partition,core_area_um2,2.67721e+06
scaler_partition,die_area_um2,2.7302e+06
scaler_partition,excepted_endpoints,1440
scaler_partition,exceptions,18
scaler_partition,hold_slack_ns,0.03986
scaler_partition,max_delays_ns,52.5
scaler_partition,period_ns,10
scaler_partition,power_mw,22.8323
scaler_partition,setup_slack_ns,3.26567
scaler_partition,synth_cells,25153
scaler_partition,timed_endpoints,26657
scaler_partition,wire_length_um,1.73369e+06
shelduck_scl,bench_output_pixels_per_clock,2
shelduck_scl,bench_restart_source_frames,1
shelduck_scl,bench_running_pixel_errors,0
shelduck_scl,cell_area_um2,592249
shelduck_scl,core_area_um2,1.20611e+07
shelduck_scl,die_area_um2,1.21724e+07
shelduck_scl,excepted_endpoints,2864
shelduck_scl,exceptions,22
shelduck_scl,hold_slack_ns,0.147719
shelduck_scl,max_delays_ns,47.314
shelduck_scl,period_ns,10
shelduck_scl,power_mw,121.801
shelduck_scl,setup_slack_ns,0.772234
shelduck_scl,synth_cells,19824
shelduck_scl,timed_endpoints,25047
shelduck_scl,wire_length_um,3.05196e+06
