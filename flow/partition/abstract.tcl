source flow/partition/design.tcl

set view $::env(ABSTRACT_VIEW)
set view_dir build/views
if {[info exists ::env(ABSTRACT_DIR)]} {
  set view_dir $::env(ABSTRACT_DIR)
}
file mkdir $view_dir

read_db $::env(PARTITION_DB)

# A routed database carries its clock trees and wires, so the views then
# hold the trees' latencies and extracted delays, which the top balances
# its own tree against.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "partition database [expr {$routed ? "routed" : "placed"}]"

# physical abstract
# Every layer that the partition uses is blocked over its whole outline, so
# the top routes around it and meets it only at its pins. The supply pins
# stay open on TopMetal1 for the top's grid.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# timing view of one corner
# Only one corner is loaded in a session, because with several loaded the
# model takes the slow clock-to-output at every corner and hides hold
# misses at the top.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $view]} {
  error "unknown view $view, expected lef, slow, typ or fast"
}
lassign [dict get $corner_libs $view] cell_lib sram_corner
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# The driving cell of the ports is left out, since the model would count
# its delay into every arc and the top drives these pins with its own cells.
set sdc_in [open $func_sdc]
set view_sdc $view_dir/$design.$view.sdc
set sdc_out [open $view_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

source $kit_platform/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
