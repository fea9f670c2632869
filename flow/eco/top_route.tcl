source flow/eco/top_design.tcl
source flow/top/clock_tree.tcl
source flow/common/reset_tree.tcl

read_db $build_dir/patched.odb
source flow/top/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# The trees stay as built and patched, so repair leaves them alone. Every
# placed cell is locked through the routes and repairs, so that only the
# cells that they add are legalized.
puts "reset and test trees: [hold_trees] nets and cells held"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# wires as they stand, to count the nets that the router moves
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set print {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend print [$wire getOpcode $index] [$wire getCoord $index]
  }
  return [join $print ,]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [wire_print $net]
  }
}

# new and touched nets
# Every net whose pins changed loses its wires and is routed again from new
# guides. The other nets keep theirs, though the router may move some.
set touched_file [open $build_dir/touched_nets.txt]
set touched [split [string trim [read $touched_file]] "\n"]
close $touched_file
source flow/top/routing_layers.tcl
global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "[llength $touched] touched nets, $destroyed of them had wires"

set route_options [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1]
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options

# setup and hold on extracted wires, then the router over the result,
# since extraction drops its patches
# The repair also mends antenna faults that its routes bring. A repair of
# antennas on the guides alone would judge every base net from guides and
# put jumpers on nets that the base routed clean.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $kit_platform/rcx_patterns.rules] \
  -route_args $route_options
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options

# nets that kept their pins and lost their wires
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || $name in $touched} {
    continue
  }
  if {[dict get $before $name] ne [wire_print $net]} {
    lappend rerouted $name
  }
}
set rerouted_file [open $build_dir/rerouted_nets.txt w]
puts $rerouted_file [join $rerouted "\n"]
close $rerouted_file
set clock_nets [dict create]
foreach port {cclk lclk pclk0 pclk1 pclk2 pclk3} {
  foreach net [concat {*}[clock_tree_nets $port]] {
    dict set clock_nets [$net getName] 1
  }
}
set rerouted_clocks [lmap name $rerouted {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]
puts "[llength $rerouted] untouched nets rerouted, [llength $rerouted_clocks] of them clock nets\
  ([join $rerouted_clocks {, }]), list in $build_dir/rerouted_nets.txt"

foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/routed.odb
