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

# link front end and broadcast register at mid height
# Left alone, the placer pulls the slot map north toward the pending table in
# reg_port, which makes slot_owner to the unpackers the worst lclk path, and
# it pulls the broadcast register south, away from the middle of the four
# partitions. A band level with the link pins keeps the registers of these
# units there, at a third of its rows, and their logic follows them freely.
set banded_units {u_link_framer u_slot_map u_stream_demux}
set link_sum 0.0
set link_count 0
foreach bterm [$block getBTerms] {
  if {[string match link_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set link_sum [expr {$link_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr link_count
  }
}
set link_y [expr {$link_sum / $link_count}]
set strip_left Inf
set strip_right 0
foreach row [$block getRows] {
  set strip_left [expr {min($strip_left, [[$row getBBox] xMin])}]
  set strip_right [expr {max($strip_right, [[$row getBBox] xMax])}]
}
set banded {}
set banded_area 0.0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] in $banded_units && [$inst findITerm CLK] ne "NULL"} {
    lappend banded $inst
    set master [$inst getMaster]
    set banded_area [expr {$banded_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_dbu [expr {round($row_height * $dbu)}]
set band_rows [expr {int(ceil(3.0 * $banded_area / ($strip_right - $strip_left) / $row_dbu))}]
set band_bottom [expr {(round($link_y / $row_dbu) - $band_rows / 2) * $row_dbu}]
set band_top [expr {$band_bottom + $band_rows * $row_dbu}]
set band [odb::dbRegion_create $block link_band]
odb::dbBox_create $band $strip_left $band_bottom $strip_right $band_top
foreach inst $banded {
  $band addInst $inst
}
puts [format "link band: %d registers of %s from y %.1f to %.1f um" [llength $banded] $banded_units \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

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
# scan_en and test_mode are held by case analysis in this mode, and their
# nets are buffered all the same, since they reach every flop of the strip.
global_placement -incremental -density $placement_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement -verbose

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
  lassign [center $inst] x y
  dict lappend units $unit $y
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
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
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
