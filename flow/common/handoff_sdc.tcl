# Constraints of one level, mode and corner with the port budgets resolved
# against the routed clock trees, written for tools that lack the helper
# procedures of the source constraints.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source flow/$level/design.tcl

if {$level eq "top"} {
  set database $build_dir/final.odb
} else {
  set database build/scaler_partition/final.odb
}
if {[info exists ::env(HANDOFF_DB)]} {
  set database $::env(HANDOFF_DB)
}
read_db $database

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner block_corner
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach sram $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$level eq "top"} {
  read_liberty $view_dir/${partition_master}_$block_corner.lib
}

set ::clock_tree_built 1
set source_sdc constraints/$design.$mode.sdc
if {[info exists ::env(HANDOFF_SOURCE_DIR)]} {
  set source_sdc $::env(HANDOFF_SOURCE_DIR)/$design.$mode.sdc
}
read_sdc $source_sdc
source $kit_platform/setRC.tcl
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
