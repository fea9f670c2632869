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
# most, so the global router leaves most of its tracks and half of Metal3 to
# the detailed router.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose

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

# The router already stops on overflow. Setup reads a few tenths of a
# nanosecond worse on guides than once extracted, so a miss of up to 0.2 ns
# still goes on to detailed routing.
set setup_floor -0.2
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0 && [get_property [lindex $worst 0] slack] < $setup_floor} {
  error "setup misses by [get_property [lindex $worst 0] slack] ns on the guides"
}

write_db $build_dir/groute.odb
