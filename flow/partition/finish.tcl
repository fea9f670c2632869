source flow/partition/design.tcl
source flow/partition/clock_tree.tcl

read_db $build_dir/eco.odb
source flow/partition/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl

# Only plain fill goes into the rows, since IHP's decap cells can break
# the Metal1 spacing rule M1.b.
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set antenna_nets [check_antennas -report_file $build_dir/antenna.rpt]

source flow/common/reset_tree.tcl
set tree_faults [check_trees final]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
report_clock_figures routed
report_slack_figures routed
with_output_to_variable sram_report {
  set sram_misses [check_sram_clock_arrivals routed]
}
puts -nonewline $sram_report
set report [open $build_dir/sram_clocks.rpt w]
puts -nonewline $report $sram_report
puts $report "$sram_misses SRAM clock arrivals, pin and corner, outside the registers' spread"
close $report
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
puts "$sram_misses SRAM clock arrivals, pin and corner, outside the registers' spread after routing"
