source flow/partition/design.tcl
source flow/partition/clock_tree.tcl
source flow/common/reset_tree.tcl
source flow/eco/common.tcl

set eco_dir $::env(ECO_BUILD)

read_db $eco_dir/routed.odb
source flow/partition/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl

eco_write_list $eco_dir/fill_removed.txt [eco_restore_fill $eco_dir/fill.txt]
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
set tree_faults [check_trees final]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
report_clock_figures final
report_slack_figures final
with_output_to_variable sram_report {
  set sram_misses [check_sram_clock_arrivals final]
}
puts -nonewline $sram_report
set report [open $eco_dir/sram_clocks.rpt w]
puts -nonewline $report $sram_report
puts $report "$sram_misses SRAM clock arrivals, pin and corner, outside the registers' spread"
close $report
report_clock_skew -digits 3 > $eco_dir/final_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
report_wire_length -summary -detailed_route
report_design_area

set faults {}
if {$antenna_nets > 0} {
  lappend faults "$antenna_nets nets break the antenna rules, see $eco_dir/antenna.rpt"
}
if {$tree_faults > 0} {
  lappend faults "$tree_faults reset or test trees lost their balance or the fanout limit"
}
if {$sram_misses > 0} {
  lappend faults "$sram_misses SRAM clock arrivals, pin and corner, outside the registers' spread"
}
if {[llength $faults] > 0} {
  file delete $eco_dir/final.odb
  error [join $faults "; "]
}
