source flow/partition/design.tcl

read_db $build_dir/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

# read capture at the macro pins
source flow/partition/macro_capture.tcl

# first placement
# At a target density of 0.5 the pixel logic reaches the south-east corner
# beside the coefficient macros, and the band keeps room for the clock tree
# and later repairs.
set placement_density 0.50
if {[catch {global_placement -timing_driven -density $placement_density} message]} {
  puts "timing-driven placement failed ($message), placing by wire length"
  global_placement -density $placement_density
}

# scan chains
set scan_max_length 1000
set scan_column_width 40.0
set scan_chain_file $build_dir/scan_chains.txt
source flow/common/scan_stitch.tcl

# The scan ports take their delays from the registers that they reach, so the
# constraints are read again once the chains exist.
read_sdc $func_sdc

# placement with the chains
global_placement -incremental -density $placement_density

# reset, scan enable and test mode trees
# They are built on the placed sinks ahead of repair, which would otherwise
# chain buffers along these nets.
source flow/common/reset_tree.tcl
build_trees $build_dir/reset_trees.txt
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement

# repair again on legal places
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# constraint gaps
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build_dir/place_checks.rpt
report_floating_nets -verbose >> $build_dir/place_checks.rpt
set report [open $build_dir/place_checks.rpt]
set gaps [regexp -all -line {^Warning} [read $report]]
close $report
if {$gaps > 0} {
  error "$gaps constraint or connection gaps, see $build_dir/place_checks.rpt"
}

# timing at the slow corner
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "worst setup slack $name: no path"
  } else {
    puts [format "worst setup slack %s: %.3f ns" $name [get_property [lindex $paths 0] slack]]
  }
}
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "placed utilization %.1f%% (cells and macros over the core)" \
  [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
