source flow/top/design.tcl

set view $::env(ABSTRACT_VIEW)
set out_dir build/views
if {[info exists ::env(ABSTRACT_DIR)]} {
  set out_dir $::env(ABSTRACT_DIR)
}
file mkdir $out_dir

read_db $build_dir/final.odb

# physical abstract of the whole block
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# timing view of one corner
# One corner a session, so that the fast view keeps the fast clock-to-output.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow}
  typ {sg13g2_stdcell_typ_1p20V_25C typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast}
}
if {![dict exists $corner_libs $view]} {
  error "unknown view $view, expected lef, slow, typ or fast"
}
lassign [dict get $corner_libs $view] cell_lib partition_corner
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $view_dir/${partition_master}_$partition_corner.lib

# the ports' driving cells are the integrator's, so they stay out of the arcs
set sdc_in [open $func_sdc]
set view_sdc $out_dir/$design.$view.sdc
set sdc_out [open $view_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc

source $kit_platform/setRC.tcl
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
