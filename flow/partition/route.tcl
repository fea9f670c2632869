source flow/partition/design.tcl

read_db $build_dir/groute.odb
source flow/partition/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

write_db $build_dir/routed.odb
