source flow/eco/top_design.tcl
source flow/top/clock_tree.tcl

read_db $build_dir/routed.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl

# Plain fill goes back into the rows, as in the base flow.
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set antenna_nets [check_antennas -report_file $build_dir/antenna.rpt]

source flow/common/reset_tree.tcl
set tree_faults [check_trees final]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
report_top_clock_figures routed
report_slack_figures routed [lmap clock [all_clocks] {get_name $clock}]
report_clock_skew -digits 3 > $build_dir/final_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
report_wire_length -summary -detailed_route
report_design_area

if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $build_dir/antenna.rpt"
}
if {$tree_faults > 0} {
  error "$tree_faults reset or test trees lost their balance or the fanout limit"
}
