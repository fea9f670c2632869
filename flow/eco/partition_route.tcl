source flow/partition/design.tcl
source flow/partition/clock_tree.tcl
source flow/common/reset_tree.tcl
source flow/eco/common.tcl

set eco_dir $::env(ECO_BUILD)

read_db $eco_dir/patched.odb
source flow/partition/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# SRAM clocks on the patched trees, before any routing
# The base met this check on extracted wires. On estimated wires the pclk
# pins, which the ECO does not touch, fell outside their spread, so the
# wires that stand are extracted and the new branches count with their
# pins alone.
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
set misses [check_sram_clock_arrivals patched]
if {$misses > 0} {
  error "$misses SRAM clock arrivals, pin and corner, outside the registers' spread on the patched trees"
}

# layers as the base routed them
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Routes the nets that lost or gained pins, and the nets of cells that
# moved, from fresh guides. Their old wires go first.
proc route_nets {names stage} {
  global eco_dir
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/${stage}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  puts "$stage: $count nets routed again"
}

set source [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $source]] \n]
close $source
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
route_nets $touched route

# timing on extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
report_slack_figures routed
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/route_hold.rpt

# Setup and hold are repaired on the extracted wires. Every cell that the
# repair adds or resizes has its nets routed again.
# The base cells and the nets that the patch left alone are held, so that
# only the new logic is resized and buffered.
set source [open $eco_dir/added_cells.txt]
set eco_cells [split [string trim [read $source]] \n]
close $source
foreach name $touched {
  dict set eco_touched $name 1
}
set repaired [eco_repair {repair_timing -setup}]
incr repaired [eco_repair {repair_timing -hold -hold_margin 0.05}]
puts "timing repair: $repaired cells added or resized"
set changed {}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend repair_cells $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
}
set changed [lsort -unique $changed]
eco_write_list $eco_dir/repair_cells.txt $repair_cells
if {[llength $changed] > 0} {
  set eco_cells $repair_cells
  eco_legalize
  global_connect
  route_nets $changed repair
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
  report_slack_figures repaired
}

eco_write_list $eco_dir/routed_nets.txt [lsort -unique [concat $touched $changed]]
write_db $eco_dir/routed.odb
