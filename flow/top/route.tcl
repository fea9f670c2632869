source flow/top/design.tcl

read_db $build_dir/groute.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

# reset and test trees, released at global routing for the partition diodes
source flow/common/reset_tree.tcl
puts "reset and test trees: [hold_trees] nets and cells held as built"

set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1]
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options

# hold on extracted wires
# The clock nets route apart from their guides, which moves hold at the
# fast corner by up to 0.06 ns, so hold is repaired once more on extracted
# wires. The router then runs once more over the result, because
# extraction drops its patches.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $kit_platform/rcx_patterns.rules] \
  -route_args $route_options
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options

write_db $build_dir/routed.odb
