source flow/top/design.tcl
source flow/top/clock_tree.tcl

read_db $build_dir/placed.odb
source flow/top/corners.tcl
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# partitions and strip
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_left [um [[[lindex $partitions 0] getBBox] xMin]]
set strip_left Inf
set strip_right 0.0
set east_left Inf
set east_right 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] < $partition_left} {
    set strip_left [expr {min($strip_left, [um [$box xMin]])}]
    set strip_right [expr {max($strip_right, [um [$box xMax]])}]
  } else {
    set east_left [expr {min($east_left, [um [$box xMin]])}]
    set east_right [expr {max($east_right, [um [$box xMax]])}]
  }
}
set east_x [expr {($east_left + $east_right) / 2}]

# The east column was kept free of cells during placement, and now takes
# the buffers of the east ports.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# strip registers of the core clock
set cclk_net [[$block findBTerm cclk] getNet]
set strip_cclk_pins {}
foreach iterm [net_loads $cclk_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend strip_cclk_pins $iterm
  }
}

# port buffers
# Sign-off wants a buffer between every switching port and the logic. The
# west and north ports get one in the strip beside the port, where none
# stands yet, and the east ports one in the east column level with the
# port. The clock ports get theirs with the trees.
set port_cell sg13g2_buf_4
set clock_ports {cclk lclk pclk0 pclk1 pclk2 pclk3}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  lassign [$bterm getFirstPinLocation] - x y
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [tree_cell_kind [[lindex $iterms 0] getInst]] eq "buf"} {
    continue
  }
  if {[um $x] > $partition_left} {
    set x $east_x
  } else {
    set x [expr {min(max([um $x], $strip_left + 2.0), $strip_right - 2.0)}]
  }
  set y [expr {min(max([um $y], [um [[$block getCoreArea] yMin]] + 2.0), [um [[$block getCoreArea] yMax]] - 2.0)}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
puts "$port_buffers port buffers"
detailed_placement

# partition clock pins
# They leave their nets while the strip's trees are built. The builder
# would otherwise hang them on the strip's trees and balance them with the
# strip's registers, and the pclk pins lie 2,000 um east of the strip.
set partition_clock_pins {}
foreach inst $partitions {
  foreach pin {cclk pclk} {
    set iterm [$inst findITerm $pin]
    lappend partition_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# strip trees of cclk and lclk
# Leaves drive 8 sinks at most, because IHP's Liberty limits every fanout
# to 8. The skew bound keeps the builder from spending skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.2 -apply_ndr none

foreach entry $partition_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}

# cclk trunk
# A buffer at the west port drives the strip's tree and a trunk that runs
# up the east side of the strip to the four partitions' cclk pins. The
# trunk is a binary tree with its branch points midway between the pins it
# serves and the same count of buffers on every path, so the four pins are
# reached at the same time. Buffers stand at most 400 um apart.
set trunk_cell sg13g2_buf_8
set trunk_x [expr {$strip_right - 20.0}]
set trunk_end_x [expr {$strip_right - 5.0}]
set segment_length 400.0
set trunk_insts {}

proc add_trunk_buffer {pins x y name} {
  global trunk_cell trunk_insts
  set inst [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend trunk_insts [get_name $inst]
  return [get_name $inst]
}

# Repeaters between two trunk buffers, placed from the far end back so that
# each one drives the next.
proc add_repeaters {from_x from_y to_inst to_x to_y count name} {
  set pin "$to_inst/A"
  for {set index $count} {$index > 0} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {$from_x + ($to_x - $from_x) * $share}]
    set y [expr {$from_y + ($to_y - $from_y) * $share}]
    set pin "[add_trunk_buffer [list $pin] $x $y ${name}_repeat]/A"
  }
}

lassign [[$block findBTerm cclk] getFirstPinLocation] - port_x port_y
set root_x [expr {$strip_left + 5.0}]
set root_y [um $port_y]
set root [insert_buffer -buffer_cell $trunk_cell -net cclk -location [list $root_x $root_y] \
  -buffer_name cclk_root -net_name cclk_root]
lappend trunk_insts [get_name $root]
set root_net [[[$block findInst [get_name $root]] findITerm X] getNet]
set strip_tree_inputs {}
foreach iterm [net_loads $root_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend strip_tree_inputs $iterm
  }
}

set partition_cclk_pins {}
foreach inst $partitions {
  set iterm [$inst findITerm cclk]
  $iterm disconnect
  $iterm connect $root_net
  lassign [$iterm getAvgXY] - x y
  lappend partition_cclk_pins [list "[$inst getName]/cclk" [um $y]]
}

# the longest run at each level sets the repeaters of that level
proc trunk_runs {pins parent_y level} {
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]
  set runs [list $level [expr {abs($y - $parent_y)}]]
  if {[llength $pins] > 1} {
    set half [expr {[llength $pins] / 2}]
    lappend runs {*}[trunk_runs [lrange $pins 0 [expr {$half - 1}]] $y [expr {$level + 1}]]
    lappend runs {*}[trunk_runs [lrange $pins $half end] $y [expr {$level + 1}]]
  }
  return $runs
}

proc build_branch {pins parent_x parent_y level} {
  global trunk_x trunk_end_x repeaters_at
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]
  set x [expr {[llength $pins] == 1 ? $trunk_end_x : $trunk_x}]
  set name cclk_trunk_$level
  set inst [add_trunk_buffer [lmap pin $pins {lindex $pin 0}] $x $y $name]
  add_repeaters $parent_x $parent_y $inst $x $y [dict get $repeaters_at $level] $name
  if {[llength $pins] > 1} {
    set half [expr {[llength $pins] / 2}]
    build_branch [lrange $pins 0 [expr {$half - 1}]] $x $y [expr {$level + 1}]
    build_branch [lrange $pins $half end] $x $y [expr {$level + 1}]
  }
}

set partition_cclk_pins [lsort -real -index 1 $partition_cclk_pins]
set repeaters_at [dict create]
foreach {level run} [trunk_runs $partition_cclk_pins $root_y 0] {
  if {$level == 0} {
    set run [expr {$run + abs($trunk_x - $root_x)}]
  }
  set count [expr {int(ceil($run / $segment_length)) - 1}]
  if {![dict exists $repeaters_at $level] || [dict get $repeaters_at $level] < $count} {
    dict set repeaters_at $level $count
  }
}
puts "cclk trunk repeaters by level: $repeaters_at"
build_branch $partition_cclk_pins $root_x $root_y 0

# pclk buffers
# Each pclk port drives its partition's pclk pin through one buffer in the
# east column, level with the pin, so the net from the port stays short.
set pclk_insts {}
foreach inst $partitions {
  set iterm [$inst findITerm pclk]
  set net [$iterm getNet]
  set port [[lindex [$net getBTerms] 0] getName]
  lassign [$iterm getAvgXY] - x y
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -location [list $east_x [um $y]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffer]
  lappend pclk_insts [get_name $buffer]
  puts "$port drives [$inst getName]/pclk through [get_name $buffer]"
}

# strip delay
# The partitions' registers see cclk later than their pins by the latency
# that their view gives, so a chain of buffers ahead of the strip's tree
# delays the strip's registers to the middle of that range (from the
# view's earliest to its latest sink) at the slow corner. Aiming at the
# latest sink left the strip 0.15 ns behind the partitions' registers at
# the slow corner and 0.07 ns at the fast one.
set delay_cell sg13g2_buf_2
set slow_view $view_dir/${partition_master}_slow.lib
proc cclk_target {corner lib_file} {
  global partition_cclk_pins
  set total 0.0
  foreach entry $partition_cclk_pins {
    set pin [lindex $entry 0]
    set slew [get_property [get_pins $pin] slew_max_rise]
    set latency [expr {([view_latency $lib_file cclk $slew min] + [view_latency $lib_file cclk $slew max]) / 2}]
    set total [expr {$total + [clock_arrival $pin cclk $corner] + $latency}]
  }
  return [expr {$total / [llength $partition_cclk_pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strip_inputs [lmap iterm $strip_tree_inputs {iterm_name $iterm}]
lassign [[lindex $strip_tree_inputs 0] getAvgXY] - chain_x chain_y
set chain_x [um $chain_x]
set chain_y [um $chain_y]
set delay_insts {}
set step 0.0
for {set round 0} {$round < 10} {incr round} {
  set target [cclk_target slow $slow_view]
  set strip [mean_clock_arrival_at $strip_cclk_pins cclk slow]
  set missing [expr {$target - $strip}]
  puts [format "strip delay round %d: target %.3f ns, strip registers %.3f ns, %d buffers" \
    $round $target $strip [llength $delay_insts]]
  if {$round > 0} {
    set step [expr {($last_missing - $missing) / $added}]
  }
  if {$round > 0 && $step < 0.01} {
    error "the strip delay buffers add [format %.3f $step] ns each"
  }
  if {$missing < 0.5 * $step} {
    break
  }
  set added [expr {$round == 0 ? 1 : max(1, int(round($missing / $step)) - 1)}]
  for {set index 0} {$index < $added} {incr index} {
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $strip_inputs \
      -location [list [expr {$chain_x - 2.0 * [llength $delay_insts]}] $chain_y] \
      -buffer_name cclk_strip_delay -net_name cclk_strip_delay -load_pins_on_diff_nets]
    lappend delay_insts [get_name $inst]
    set strip_inputs [list "[get_name $inst]/A"]
  }
  set last_missing $missing
  estimate_parasitics -placement
}
puts "strip delay: [llength $delay_insts] x $delay_cell"

detailed_placement
foreach name [concat $trunk_insts $delay_insts $pclk_insts] {
  set_dont_touch [get_cells $name]
}

# reset, scan enable and test mode trees
# Placement's repair chained buffers along these nets, and the tree builder
# moved clock gates toward their registers, away from their scan enable
# buffers. The trees are taken out and built anew on the sinks' final
# places, which replaces the port buffers of these nets too.
source flow/common/reset_tree.tcl
build_trees $build_dir/reset_trees.txt

# trunk rule
# Every net that drives tree buffers alone, and every net of the cclk trunk
# down to the partition pins, gets double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach port {cclk lclk} {
  lassign [clock_tree_nets $port] trunk leaves
  lappend trunk_nets {*}[lmap net $trunk {$net getName}]
}
foreach name $trunk_insts {
  lappend trunk_nets [[[[$block findInst $name] findITerm X] getNet] getName]
}
set trunk_nets [lsort -unique $trunk_nets]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "[llength $trunk_nets] trunk nets with the double rule"

# The port budgets count from the mean arrival at the registers, which now
# exists, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_top_clock_figures tree
report_slack_figures tree [lmap clock [all_clocks] {get_name $clock}]

# port buffers
# Setup repair takes out buffers that it finds of no use, a port buffer
# among them, which leaves the port on logic. They are held from here on.
set held_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [tree_cell_kind [[lindex $iterms 0] getInst]] ne ""} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr held_port_buffers
  }
}
puts "$held_port_buffers port buffers held"

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_top_clock_figures repaired
report_slack_figures repaired [lmap clock [all_clocks] {get_name $clock}]
report_clock_skew -digits 3 > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
report_cts -out_file $build_dir/cts.rpt

# The partition diodes join the tree nets that reach partition pins at
# global routing, so these nets are released here and held again before
# detailed routing.
puts "tree nets released for the partition diodes: [release_block_nets]"

write_db $build_dir/cts.odb
