set design shelduck_scl
set partition_master scaler_partition
set sram_masters {}

set build_dir build/shelduck_scl
set view_dir build/views
set netlist $build_dir/synth.v
set func_sdc constraints/shelduck_scl.func.sdc
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
}
if {[info exists ::env(TOP_VIEW_DIR)]} {
  set view_dir $::env(TOP_VIEW_DIR)
}
if {[info exists ::env(TOP_SDC)]} {
  set func_sdc $::env(TOP_SDC)
}
file mkdir $build_dir

source flow/common/kit.tcl
lappend cell_lefs $view_dir/$partition_master.lef
lappend slow_libs $view_dir/${partition_master}_slow.lib
