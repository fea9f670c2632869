source flow/partition/design.tcl
source flow/partition/clock_tree.tcl

read_db $build_dir/cts.odb
source flow/partition/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

# layer capacity
# Crowding Metal2, where every cell pin is reached, slows detailed routing
# most, so the global router leaves half of Metal2 and Metal3 to the
# detailed router. A cut of 0.65 on Metal2 left one edge a track over in
# the capture strip under u_line_buffer1, and 0.5 routed in the same time.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The router accepts edges over their cut capacity while physical tracks are
# free, so its log is kept to count them.
utl::teeStringBegin
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log - overflow]} {
  error "no congestion report in the global route's log"
}
puts "global route overflow: $overflow tracks"

# hold on the routes
# The SRAM hold times grow with the input slew that the routes give, so
# hold is repaired again before the guides are final.
estimate_parasitics -global_routing
report_slack_figures guides
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in while the routes are still guides, with a margin below the
# allowed ratios, because each later round reruns the detailed router.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_figures groute
report_slack_figures groute
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/groute_electrical.rpt
report_wire_length -summary -global_route

# detailed routing only from a clean global route
# Setup reads a few tenths of a nanosecond worse on guides than once
# extracted, so a miss of up to 0.2 ns still goes on to detailed routing.
if {$overflow > 0} {
  error "global route overflow of $overflow tracks, see $build_dir/groute_congestion.rpt"
}
set setup_floor -0.2
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0 && [get_property [lindex $worst 0] slack] < $setup_floor} {
  error "setup misses by [get_property [lindex $worst 0] slack] ns on the guides"
}

write_db $build_dir/groute.odb
