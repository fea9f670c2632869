source flow/top/design.tcl

read_db $build_dir/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# unit regions along the strip
# Each unit of the data flow keeps a region of its own along the strip, so
# that only the buses between neighbours cross it (runs/strip_studies.rst).
if {[info exists ::env(STRIP_STUDY_PLACE)]} {
  source $::env(STRIP_STUDY_PLACE)
} else {
  source flow/top/strip_regions.tcl
}

# first placement
set placement_density 0.65
global_placement -timing_driven -density $placement_density

# scan chains
set scan_max_length 1000
set scan_column_width 40.0
set scan_chain_file $build_dir/scan_chains.txt
source flow/top/scan_stitch.tcl

# The scan ports take their delays from the registers that they reach, so the
# constraints are read again once the chains exist.
read_sdc $func_sdc

# placement with the chains
# scan_en and test_mode are held by case analysis in this mode, and repair
# buffers their nets all the same, since scan_en reaches every flop.
global_placement -incremental -density $placement_density
estimate_parasitics -placement
repair_design -case_ports
# The word bus crosses each unpacker in hops of about 600 um, which the
# cells that synthesis chose drive too slowly, so they are sized up here.
# New buffers would join no region and be legalized far from their nets, so
# buffering is left to the later stages.
if {[info exists ::env(STRIP_STUDY_REPAIR)]} {
  source $::env(STRIP_STUDY_REPAIR)
} else {
  repair_timing -setup -sequence size,swap
}
detailed_placement
improve_placement
check_placement -verbose

# The unit regions guide placement alone. Tree, repair and hold buffers join
# no region, so the regions go before those are placed beside their nets.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# registers of each unit along the strip
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set unit [regsub {\[\d+\]$} [lindex [split [$inst getName] .] 0] {}]
  set box [$inst getBBox]
  dict lappend units $unit [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach unit [lsort [dict keys $units]] {
  set ys [lsort -integer [dict get $units $unit]]
  set count [llength $ys]
  puts [format "unit %-22s %5d registers, y %7.1f to %7.1f um, median %7.1f um" $unit $count \
    [expr {[lindex $ys [expr {$count / 20}]] / double($dbu)}] \
    [expr {[lindex $ys [expr {$count - 1 - $count / 20}]] / double($dbu)}] \
    [expr {[lindex $ys [expr {$count / 2}]] / double($dbu)}]]
}

# strip utilization
set partition_left Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $partition_left} {
    continue
  }
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "strip utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]

# constraint gaps
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build_dir/place_checks.rpt
report_floating_nets -verbose >> $build_dir/place_checks.rpt
set report [open $build_dir/place_checks.rpt]
puts "constraint or connection gaps: [regexp -all -line {^Warning} [read $report]], see $build_dir/place_checks.rpt"
close $report

# timing at the slow corner, with the partitions' slow views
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

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# routability
# Global routing is run on the saved placement only to judge the strip's
# vertical capacity, with the adjustments that keep Metal2 mostly for cell
# pins and detailed routing fast on this kit.
if {[info exists ::env(STRIP_STUDY_LAYERS)]} {
  source $::env(STRIP_STUDY_LAYERS)
} else {
  source flow/top/routing_layers.tcl
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
