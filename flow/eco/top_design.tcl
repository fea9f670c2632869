source flow/top/design.tcl

# The ECO starts from the base's final layout and builds in a folder of
# its own, against the partition's ECO views and the changed constraints.
set base_dir $build_dir
set build_dir build/eco/shelduck_scl
set view_dir build/eco/views
set source_dir build/eco/src
foreach {name variable} {ECO_TOP_BUILD build_dir ECO_VIEW_DIR view_dir ECO_SOURCE_DIR source_dir} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $build_dir
set base_sdc $func_sdc
set func_sdc $source_dir/constraints/shelduck_scl.func.sdc
set eco_netlist $build_dir/synth.v

set cell_lefs [lrange $cell_lefs 0 end-1]
set slow_libs [lrange $slow_libs 0 end-1]
set partition_lef $view_dir/$partition_master.lef
lappend slow_libs $view_dir/${partition_master}_slow.lib
