source flow/eco/top_design.tcl
source flow/top/clock_tree.tcl
source flow/common/reset_tree.tcl
source flow/eco/common.tcl

# base layout under the partition's new abstract
# The base database holds the old partition master, so the layout is read
# from its DEF with the new LEF in place of the old one.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
read_def $base_dir/final.def
source flow/top/corners.tcl
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc pin_set {net} {
  set pins [lmap iterm [$net getITerms] {iterm_name $iterm}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}
set base_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set base_pins [$net getName] [pin_set $net]
  }
}

# strip and partitions
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set partition_left [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
set strip_left Inf
set strip_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $partition_left} {
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set strip_right [expr {max($strip_right, [$box xMax])}]
  }
}
set core [$block getCoreArea]

# cclk alignment of the strip with the partitions
# The base flow delays the strip's tree so that its registers meet the
# partitions' registers at the slow corner. The offset between them, and
# the spread of cclk over the strip's registers, gated ones too, and the
# partitions' registers as their views give them, are measured on the same
# estimates before and after the patch, over the base registers alone. The
# base is measured under its own constraints, which define the same clocks.
set ::clock_tree_built 1
read_sdc $base_sdc
set slow_view $view_dir/${partition_master}_slow.lib
proc strip_registers {} {
  global block base_insts
  lassign [tree_walk [[$block findBTerm cclk] getNet]] sinks
  set base {}
  set new {}
  foreach sink $sinks {
    set load [lindex $sink 0]
    if {[is_port $load] || [[$load getInst] findITerm Q] eq "NULL"} {
      continue
    }
    if {[dict exists $base_insts [[$load getInst] getName]]} {
      lappend base $load
    } else {
      lappend new $load
    }
  }
  return [list $base $new]
}
proc strip_figures {} {
  global partitions slow_view block base_insts view_dir partition_master
  set target 0.0
  foreach inst $partitions {
    set pin "[$inst getName]/cclk"
    set slew [get_property [get_pins $pin] slew_max_rise]
    set latency [expr {([view_latency $slow_view cclk $slew min] + [view_latency $slow_view cclk $slew max]) / 2}]
    set target [expr {$target + [clock_arrival $pin cclk slow] + $latency}]
  }
  set target [expr {$target / [llength $partitions]}]
  set registers [lindex [strip_registers] 0]
  set figures [list offset [expr {$target - [mean_clock_arrival_at $registers cclk slow]}]]
  set clock_pins {}
  foreach cell [all_registers -clock cclk] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $base_insts $name] && [$inst findITerm CLK] ne "NULL"} {
      lappend clock_pins "$name/CLK"
    }
  }
  foreach corner {slow fast} {
    set arrivals [lmap pin $clock_pins {clock_arrival $pin cclk $corner}]
    set view $view_dir/${partition_master}_$corner.lib
    foreach inst $partitions {
      set pin "[$inst getName]/cclk"
      set slew [get_property [get_pins $pin] slew_max_rise]
      set arrival [clock_arrival $pin cclk $corner]
      lappend arrivals [expr {$arrival + [view_latency $view cclk $slew min]}] \
        [expr {$arrival + [view_latency $view cclk $slew max]}]
    }
    lappend figures $corner [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $figures
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set base_figures [strip_figures]
report_top_clock_figures base

# fillers out, for the new cells and the rows they take
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "$fillers fillers removed"

# functional patch
# Copied fan-in cones of the changed registers, and the gates that lose
# their last load swept out below. The patch script takes each partition's
# new output from a net of its own, as the base netlist given to it shows.
foreach inst $partitions {
  [$inst findITerm cfg_irq] connect [odb::dbNet_create $block eco_[$inst getName]_irq]
}
source $build_dir/patch.tcl

# reg_irq port
# The new output takes the next track east of the last register pin on the
# north edge, at the pitch, layer and size of the register pins.
set register_pins {}
foreach bterm [$block getBTerms] {
  if {[string match reg_* [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend register_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $box [$bterm getName]]
  }
}
set register_pins [lsort -integer -index 0 $register_pins]
set pin_pitch [expr {[lindex $register_pins 1 0] - [lindex $register_pins 0 0]}]
lassign [lindex $register_pins end] last_x last_box last_name
set irq_x [expr {$last_x + $pin_pitch}]
set pin_layer [[$last_box getTechLayer] getName]
set pin_width [expr {[$last_box xMax] - [$last_box xMin]}]
set pin_length [expr {[$last_box yMax] - [$last_box yMin]}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [[$block getDieArea] yMax] && [$box xMax] > $irq_x - $pin_pitch / 2 \
          && [$box xMin] < $irq_x + $pin_pitch / 2 && [[$box getTechLayer] getName] eq $pin_layer} {
        error "the track of reg_irq at [um $irq_x] um is taken by [$bterm getName]"
      }
    }
  }
}
if {[llength $eco_ports] != 1 || [lindex $eco_ports 0 0] ne "reg_irq"} {
  error "the patch adds the ports {$eco_ports}, where reg_irq alone was expected"
}
set irq_net [eco_new_net reg_irq]
set irq_port [odb::dbBTerm_create $irq_net reg_irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set pin_y [expr {([$last_box yMin] + [$last_box yMax]) / 2}]
place_pin -pin_name reg_irq -layer $pin_layer -location [list [um $irq_x] [um $pin_y]] \
  -pin_size [list [um $pin_width] [um $pin_length]] -force_to_die_boundary
[lindex [$irq_port getBPins] 0] setPlacementStatus FIRM
puts [format "reg_irq on %s at x %.2f um, %.2f um east of %s" $pin_layer [um $irq_x] [um $pin_pitch] $last_name]

# Like every switching port, reg_irq is driven through a buffer beside its
# pin, of the size that drives reg_ack.
set template [[eco_driver [[$block findBTerm reg_ack] getNet]] getInst]
set port_buffer [eco_new_inst eco_reg_irq_buffer [[$template getMaster] getName]]
eco_attach $port_buffer [[[input_iterm $template] getMTerm] getName] [eco_find_net [lindex $eco_ports 0 1]]
eco_attach $port_buffer [[[output_iterm $template] getMTerm] getName] $irq_net

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# old cones out
# The old cones go before the new pins choose their base nets, so that
# those nets regain the room that their old loads took under the fanout
# limit. Meanwhile each pending pin holds the first net of its group, so
# that every group keeps a net, and nets that the sweep took leave the
# groups.
set held_pins {}
foreach choice $eco_choices {
  lassign $choice name pin id
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm connect [lindex [dict get $eco_groups $id] 0]
  lappend held_pins $iterm
}
set group_names [dict map {id nets} $eco_groups {lmap net $nets {$net getName}}]
eco_sweep
foreach iterm $held_pins {
  $iterm disconnect
}
set eco_groups [dict map {id names} $group_names {
  lmap name $names {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [continue] : $net}
  }
}]

# base nets of the new pins
# Each pending pin takes the nearest base net of its group, signal nets
# before held or tree nets. Where a net has no room under the fanout limit
# for all the new pins that take it, one new buffer on it drives them, so
# that the net gains a single load. Over eight new pins share a buffer
# each eight. A net with no room even for that takes the pins and is
# reported, for repair to buffer.
proc choose_base_nets {} {
  set demand [dict create]
  foreach choice $::eco_choices {
    lassign $choice name pin id
    set here [eco_xy [eco_inst $name]]
    set best ""
    foreach net [dict get $::eco_groups $id] {
      set rank [expr {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" ? 1 : 0}]
      set distance [eco_distance $here [eco_driver_xy $net]]
      if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $rank $distance $net]
      }
    }
    dict lappend demand [[lindex $best 2] getName] [list $name $pin]
  }
  set buffered 0
  dict for {net_name pins} $demand {
    set net [eco_find_net $net_name]
    set room [expr {$::eco_fanout - [eco_load_count $net]}]
    if {[llength $pins] <= $room} {
      foreach entry $pins {
        eco_attach [eco_inst [lindex $entry 0]] [lindex $entry 1] $net
      }
      continue
    }
    set buffers [expr {int(ceil([llength $pins] / double($::eco_fanout)))}]
    if {$buffers > $room} {
      puts "note: [llength $pins] new pins take $net_name beyond the fanout limit"
      foreach entry $pins {
        eco_attach [eco_inst [lindex $entry 0]] [lindex $entry 1] $net
      }
      continue
    }
    for {set index 0} {$index < $buffers} {incr index} {
      set name eco_fanout_[regsub -all {[^A-Za-z0-9]+} $net_name _]_$index
      set buffer [eco_new_inst $name sg13g2_buf_4]
      eco_attach $buffer A $net
      set output [eco_new_net ${name}_net]
      eco_attach $buffer X $output
      foreach entry [lrange $pins [expr {$index * $::eco_fanout}] [expr {($index + 1) * $::eco_fanout - 1}]] {
        eco_attach [eco_inst [lindex $entry 0]] [lindex $entry 1] $output
      }
      incr buffered
    }
  }
  set ::eco_choices {}
  puts "[dict size $demand] base nets taken by new pins, $buffered of them through a new buffer"
}

# places beside the connections, the port buffer beside its pin
eco_spread 8
choose_base_nets
eco_spread 8
set tree_row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - 1}]
}]
$port_buffer setLocation {*}[snap_to_rows $irq_x [expr {[$core yMax] - 2 * $dbu}]]
set new_flops [lmap name $eco_registers {eco_inst $name}]
puts "patch: [llength $eco_cells] new cells, [llength $new_flops] of them flops, [llength $eco_removed] base cells removed"

# scan flops
# Each new flop takes its scan twin in place by the base flow's rule: the
# same pins with SCD and SCE added, the same drive where there is one, else
# the smallest. The base rule reads one corner's library, so it is not
# sourced here, where two are loaded. The scan enable joins its tree below.
proc library_pins {lib_cell} {
  return [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {
    expr {[get_property $pin direction] eq "internal" ? [continue] : [get_name $pin]}
  }]]
}
set scan_cells {}
foreach lib_cell [get_lib_cells */sg13g2_*] {
  set pins [library_pins $lib_cell]
  if {"SCD" in $pins && "SCE" in $pins && ![get_property $lib_cell is_clock_gate]} {
    dict set scan_cells [get_name $lib_cell] [list [lsearch -all -inline -not -regexp $pins {^SC[DE]$}] \
      [get_property $lib_cell area]]
  }
}
set new_flop_names [lmap inst $new_flops {$inst getName}]
set swapped {}
foreach flop $new_flops {
  set master_name [[$flop getMaster] getName]
  set pins [library_pins [lindex [get_lib_cells */$master_name] 0]]
  if {"SCE" in $pins} {
    continue
  }
  set drive [lindex [split $master_name _] end]
  set best ""
  dict for {name entry} $scan_cells {
    lassign $entry rest area
    if {$rest ne $pins} {
      continue
    }
    set same_drive [expr {[lindex [split $name _] end] eq $drive}]
    if {$best eq "" || $same_drive > [lindex $best 1] || ($same_drive == [lindex $best 1] && $area < [lindex $best 2])} {
      set best [list $name $same_drive $area]
    }
  }
  if {$best eq ""} {
    error "no scan twin for $master_name in the library"
  }
  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$flop getLocation]
  set status [$flop getPlacementStatus]
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [$db findMaster [lindex $best 0]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  lappend swapped "$master_name -> [lindex $best 0]"
}
set new_flops [lmap name $new_flop_names {$block findInst $name}]
foreach entry [lsort -unique $swapped] {
  puts "scan swap: $entry, [llength [lsearch -all -exact $swapped $entry]] flops"
}

# supplies of the new cells, by the base grid's rules
foreach master [lsort -unique [lmap name $eco_cells {[[eco_inst $name] getMaster] getName}]] {
  foreach mterm [[$db findMaster $master] getMTerms] {
    dict set supply_pins [$mterm getName] [$mterm getSigType]
  }
}
dict for {pin use} $supply_pins {
  if {$use eq "POWER"} {
    add_global_connection -net VDD -pin_pattern "^$pin\$" -power
  } elseif {$use eq "GROUND"} {
    add_global_connection -net VSS -pin_pattern "^$pin\$" -ground
  }
}
global_connect

# legal places
# Every other cell is locked while the given cells are legalized, and
# placed again after, so no base cell moves. Cells set aside take no part
# and keep their places for a later round.
proc legalize_cells {cells {aside {}}} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst [concat $cells $aside] {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $aside {
    $inst setPlacementStatus NONE
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $aside {
    $inst setPlacementStatus PLACED
  }
  if {[llength $aside] == 0} {
    check_placement -verbose
  }
  set far 0.0
  foreach inst $cells {
    set far [expr {max($far, [um [[$inst getBBox] xMax]])}]
  }
  puts [format "%d new cells placed, easternmost edge at %.2f um" [llength $cells] $far]
}

# tree leaves
# A new pin joins the tree of the net that the patch gave it, at the depth
# and polarity of the nearest base load of the same kind, on a leaf at that
# depth with room or a new leaf beside it.
set leaf_radius [expr {$tree_leaf_radius * $dbu}]
set eco_tree_cells {}
set load_cost [expr {40 * $dbu}]
set leaf_sizes [dict create]
set leaf_reach [expr {40 * $dbu}]
set branch_reach [expr {$tree_segment * $dbu}]
proc net_fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  return [list [[$iterm getMTerm] getName] [expr {[$inst findITerm Q] ne "NULL"}]]
}
proc attach_to_tree {iterm} {
  global block db leaf_radius leaf_reach tree_fanout eco_tree_cells base_insts load_cost branch_reach leaf_sizes
  set net [$iterm getNet]
  set root [tree_root $net]
  lassign [tree_walk $root] sinks
  set polarity 0
  foreach sink $sinks {
    if {[lindex $sink 0] eq $iterm} {
      set polarity [lindex $sink 2]
    }
  }
  $iterm disconnect
  lassign [tree_walk $root] sinks cells nets
  set here [object_xy $iterm]

  # nearest base load of the same kind and polarity
  set kind [pin_kind $iterm]
  set neighbour ""
  foreach sink $sinks {
    lassign $sink load depth inverted
    if {[is_port $load] || $inverted != $polarity || [pin_kind $load] ne $kind
        || ![dict exists $base_insts [[$load getInst] getName]]} {
      continue
    }
    set gap [distance $here [object_xy $load]]
    if {$neighbour eq "" || $gap < [lindex $neighbour 1]} {
      set neighbour [list $load $gap $depth]
    }
  }
  if {$neighbour eq ""} {
    error "no load of [$root getName] like [iterm_name $iterm]"
  }
  lassign $neighbour neighbour_pin - depth

  # leaves at that depth, nearest first
  set leaves [dict create]
  foreach sink $sinks {
    lassign $sink load sink_depth inverted
    if {$sink_depth != $depth || $inverted != $polarity || [is_port $load]} {
      continue
    }
    set leaf [$load getNet]
    set driver [tree_driver $leaf]
    if {$driver eq "NULL" || [is_port $driver]} {
      continue
    }
    dict set leaves [$leaf getName] [list $leaf [distance $here [object_xy $driver]]]
  }
  set leaves [lsort -integer -index 1 [dict values $leaves]]

  # Each load already on a leaf counts as 40 um of distance, so that new
  # loads spread over the leaves near by rather than slow down one. A leaf
  # within the near reach is taken first. Beyond it a new leaf beside the
  # pin, on the parent of the nearest leaf, or else a new branch of the same
  # stage count from the nearest net higher up with room within a repeater
  # segment, gives a short leaf wire, since the legal places of new cells
  # can lie 100 um and more from the leaves. A far leaf of the base, whose
  # own registers a long new wire would delay, is the last choice.
  if {[llength $leaves] == 0} {
    error "no leaf of [$root getName] at depth $depth"
  }

  # A base net of a clock tree takes new loads only up to the largest fanout
  # that a base net of its level and driver size has, so that no net gets
  # slower than the slowest of its kind (a sg13g2_buf_1 leaf that drives
  # one synchronizer stays so, and so does its parent). The reset and scan
  # enable trees, whose cells were sized to their loads, take up to the
  # fanout limit. New leaves take the size that drives most base leaves at
  # their depth.
  set levels [tree_levels $root]
  if {![dict exists $leaf_sizes [$root getName]]} {
    set sizes [dict create]
    dict for {name entry} $levels {
      lassign $entry net level inverted
      set driver [tree_driver $net]
      if {$driver eq "NULL" || [is_port $driver] || ![dict exists $base_insts [[$driver getInst] getName]]} {
        continue
      }
      set key "$level $inverted [[[$driver getInst] getMaster] getName]"
      set fanout [net_fanout $net]
      if {![dict exists $sizes $key] || [dict get $sizes $key] < $fanout} {
        dict set sizes $key $fanout
      }
    }
    dict set leaf_sizes [$root getName] $sizes
  }
  set counts [dict create]
  foreach entry $leaves {
    set driver [[tree_driver [lindex $entry 0]] getInst]
    if {[dict exists $base_insts [$driver getName]]} {
      dict incr counts [[$driver getMaster] getName]
    }
  }
  set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set sizes [dict create]
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set sizes [dict get $leaf_sizes [$root getName]]
  }

  set leaf [best_leaf $leaves $leaf_reach $sizes $depth $polarity]
  if {$leaf ne ""} {
    $iterm connect $leaf
    return [list [$leaf getName] $depth existing]
  }
  foreach entry $leaves {
    lassign $entry leaf gap
    if {$gap > $leaf_radius} {
      break
    }
    set driver [tree_driver $leaf]
    set parent [[input_iterm [$driver getInst]] getNet]
    if {[net_fanout $parent] < [net_room $parent $sizes [expr {$depth - 1}] $polarity]} {
      set new_leaf [add_branch $parent 1 $common $here]
      $iterm connect $new_leaf
      return [list [$new_leaf getName] $depth new]
    }
  }
  for {set up 2} {$up <= $depth} {incr up} {
    set best ""
    dict for {name entry} $levels {
      lassign $entry net level inverted
      if {$level != $depth - $up || $inverted != $polarity
          || [net_fanout $net] >= [net_room $net $sizes $level $inverted]} {
        continue
      }
      set driver [tree_driver $net]
      set gap [distance $here [object_xy $driver]]
      if {$gap <= $branch_reach && ($best eq "" || $gap < [lindex $best 1])} {
        set best [list $net $gap]
      }
    }
    if {$best ne ""} {
      set new_leaf [add_branch [lindex $best 0] $up $common $here]
      $iterm connect $new_leaf
      return [list [$new_leaf getName] $depth "new branch of $up"]
    }
  }
  set leaf [best_leaf $leaves $leaf_radius $sizes $depth $polarity]
  if {$leaf ne ""} {
    $iterm connect $leaf
    return [list [$leaf getName] $depth "existing far"]
  }
  error "no net of the tree of [$root getName] has room for [iterm_name $iterm]"
}

# room of a tree net under the fanout limit and the largest fanout of the
# base nets of its level and driver size
proc net_room {net sizes level inverted} {
  global tree_fanout
  set key "$level $inverted [[[[tree_driver $net] getInst] getMaster] getName]"
  if {[dict exists $sizes $key]} {
    return [expr {min($tree_fanout, [dict get $sizes $key])}]
  }
  return $tree_fanout
}

# the leaf within a reach with room and the least distance and load
proc best_leaf {leaves reach sizes depth inverted} {
  global load_cost
  set best ""
  foreach entry $leaves {
    lassign $entry leaf gap
    if {$gap > $reach} {
      break
    }
    set fanout [net_fanout $leaf]
    set cost [expr {$gap + $fanout * $load_cost}]
    if {$fanout < [net_room $leaf $sizes $depth $inverted] && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $leaf $cost]
    }
  }
  return [lindex $best 0]
}

# nets of a tree with their stage and polarity
proc tree_levels {root} {
  set levels [dict create [$root getName] [list $root 0 0]]
  set front [list [list $root 0 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level inverted
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set kind [tree_kind $inst]
        set output [output_iterm $inst]
        if {[$load isOutputSignal] || $kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set entry [list [$output getNet] [expr {$level + 1}] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        dict set levels [[$output getNet] getName] $entry
        lappend next $entry
      }
    }
    set front $next
  }
  return $levels
}

# a chain of count buffers of a size from a tree net, the last one driving a
# new leaf net, placed at a point
proc add_branch {net count master point} {
  global block eco_tree_cells
  set input $net
  lassign $point x y
  for {set index 0} {$index < $count} {incr index} {
    set name "eco_tree_[llength $eco_tree_cells]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    [input_iterm $inst] connect $input
    [output_iterm $inst] connect $output
    $inst setLocation {*}[snap_to_rows $x $y]
    $inst setPlacementStatus PLACED
    lappend eco_tree_cells $inst
    lappend ::eco_cells [$inst getName]
    set input $output
  }
  return $input
}

# A new flop stands at the middle of its loads, so that a long wire into it
# comes from a partition pin, which gets repeaters below, and never from
# its own weak output. One far from every clock leaf of its depth then
# moves to the nearest one before the new cells are legalized, since the
# strip's cclk registers stand in a few places only. The flops are
# legalized first, so that they take the free sites nearest their leaves,
# and the tree pins join from the legal places.
proc nearest_clock_leaf {flop} {
  set iterm [$flop findITerm CLK]
  set root [tree_root [$iterm getNet]]
  lassign [tree_walk $root] sinks
  set here [center $flop]
  set kind [pin_kind $iterm]
  set neighbour ""
  foreach sink $sinks {
    lassign $sink load depth inverted
    if {[is_port $load] || [pin_kind $load] ne $kind || ![dict exists $::base_insts [[$load getInst] getName]]} {
      continue
    }
    set gap [distance $here [object_xy [tree_driver [$load getNet]]]]
    if {$neighbour eq "" || $gap < [lindex $neighbour 1]} {
      set neighbour [list [$load getNet] $gap]
    }
  }
  return $neighbour
}

# The tree pins wait on the nets that the patch names for them, until they
# join a leaf below.
foreach join $eco_joins {
  lassign $join kind name pin net
  [[eco_inst $name] findITerm $pin] connect $net
}
set scan_root [[$block findBTerm scan_en] getNet]
foreach flop $new_flops {
  [$flop findITerm SCE] connect $scan_root
}

foreach flop $new_flops {
  set points [lmap load [net_loads [output_net $flop]] {
    expr {[[$load getInst] getPlacementStatus] eq "NONE" ? [continue] : [object_xy $load]}
  }]
  if {[llength $points] > 0} {
    $flop setLocation {*}[snap_to_rows {*}[centroid $points]]
  }
  lassign [nearest_clock_leaf $flop] leaf gap
  if {$gap > $leaf_radius} {
    lassign [object_xy [tree_driver $leaf]] x y
    $flop setLocation {*}[snap_to_rows $x $y]
    puts [format "%s moved to the clock leaf %s, %.0f um away" [$flop getName] [$leaf getName] [um $gap]]
  }
}

proc other_new_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $::base_insts [$inst getName]] || [$inst findITerm CLK] ne "NULL" ? [continue] : $inst}
  }]
}
legalize_cells $new_flops [other_new_cells]

# repeaters on the partitions' new outputs
# Each cfg_irq runs up to 3 mm along the strip to its capture flop, which
# the partition's output drives too slowly for the slew limit. A buffer
# beside the partition pin and one every 400 um, the spacing of the tree
# repeaters, carry it.
set repeater_master sg13g2_buf_4
set repeater_segment [expr {400 * $dbu}]
foreach inst $partitions {
  set net [[$inst findITerm cfg_irq] getNet]
  set loads [lmap load [net_loads $net] {expr {[[[$load getInst] getMaster] isBlock] ? [continue] : $load}}]
  if {[llength $loads] != 1} {
    error "[$inst getName]/cfg_irq drives [llength $loads] cells, where one capture flop was expected"
  }
  set load [lindex $loads 0]
  lassign [[$inst findITerm cfg_irq] getAvgXY] - px py
  set px [expr {min($px, $strip_right)}]
  lassign [object_xy $load] lx ly
  set length [expr {abs($lx - $px) + abs($ly - $py)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_segment)))}]
  set driven $load
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $count}]
    set name eco_[$inst getName]_irq_repeater_$index
    set repeater [eco_new_inst $name $repeater_master]
    set x [expr {int($px + ($lx - $px) * $share)}]
    set y [expr {int($py + ($ly - $py) * $share)}]
    $repeater setLocation {*}[snap_to_rows $x $y]
    $repeater setPlacementStatus PLACED
    set output [eco_new_net ${name}_net]
    eco_attach $repeater X $output
    eco_attach [$driven getInst] [[$driven getMTerm] getName] $output
    eco_attach $repeater A $net
    set driven [$repeater findITerm A]
  }
  puts [format "%s/cfg_irq: %.0f um to its capture flop, %d repeaters" [$inst getName] [um $length] $count]
}

# partition antennas
# Each gate that a partition's new output drives gets a diode beside it, as
# the base flow gives every net across the partition's edge.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes {}
foreach inst $partitions {
  set net [[$inst findITerm cfg_irq] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/cfg_irq is left unconnected by the patch"
  }
  foreach load [net_loads $net] {
    if {[[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$load getAvgXY] - x y
    set diode [eco_new_inst eco_partition_diode_[llength $diodes] [$diode_master getName]]
    $diode setLocation [expr {min(max($x, $strip_left), $strip_right - [$diode_master getWidth])}] $y
    $diode setPlacementStatus PLACED
    eco_attach $diode A $net
    lappend diodes $diode
  }
}
puts "[llength $diodes] partition diodes"

global_connect
legalize_cells [other_new_cells]

set attached [dict create]
foreach flop $new_flops {
  foreach pin {CLK RESET_B SCE} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [attach_to_tree $iterm] leaf depth how
    dict lappend attached "$pin $how" [$flop getName]
    puts [format "%s on %s at depth %d (%s leaf)" [iterm_name $iterm] $leaf $depth $how]
  }
}
dict for {key flops} $attached {
  puts "tree pins $key: [llength $flops]"
}
global_connect
legalize_cells $eco_tree_cells

# scan stitch
# Each new flop goes into the top's cclk chain between the two consecutive
# flops where it adds the least wire, so the chain order stays local.
set chain_file [open $base_dir/scan_chains.txt]
set chain_text [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chains {}
foreach line $chain_text {
  if {[string match "#*" $line]} {
    continue
  }
  if {[string match "chain *" $line]} {
    lappend chains [list [lrange $line 1 5] {}]
    continue
  }
  set entry [lindex $chains end]
  lset entry 1 [concat [lindex $entry 1] [list $line]]
  lset chains end $entry
}
set cclk_chains [lsearch -all -index {0 1} $chains cclk]
if {[llength $cclk_chains] != 1} {
  error "expected one cclk chain at the top, found [llength $cclk_chains]"
}
set chain_index [lindex $cclk_chains 0]
set order [lindex $chains $chain_index 1]
proc inst_xy {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "chain flop $name is not in the layout"
  }
  return [center $inst]
}
foreach flop $new_flops {
  set here [center $flop]
  set best ""
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [inst_xy [lindex $order [expr {$index - 1}]]]
    set after [inst_xy [lindex $order $index]]
    set added [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
    if {$best eq "" || $added < [lindex $best 1]} {
      set best [list $index $added]
    }
  }
  set index [lindex $best 0]
  set after [$block findInst [lindex $order $index]]
  set scd [$after findITerm SCD]
  set previous [$scd getNet]
  $scd disconnect
  $scd connect [output_net $flop]
  [$flop findITerm SCD] connect $previous
  set order [linsert $order $index [$flop getName]]
}
lset chains $chain_index 1 $order
lset chains $chain_index 0 4 [llength $order]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [lindex $chain_text 0]
foreach chain $chains {
  puts $chain_file "chain [join [lindex $chain 0]]"
  foreach name [lindex $chain 1] {
    puts $chain_file $name
  }
}
close $chain_file
puts "scan chain [lindex $chains $chain_index 0 0]: [llength $new_flops] new flops, [llength $order] in all"

# nets whose pins changed, for the incremental route
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [pin_set $net]} {
    lappend touched $name
  }
}
foreach name $eco_cells {
  foreach iterm [[eco_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique [concat $touched [dict keys $eco_touched]]]
set touched_file [open $build_dir/touched_nets.txt w]
puts $touched_file [join $touched "\n"]
close $touched_file
puts "[llength $touched] nets with new or changed pins"

# checks before routing
# The trees keep their balance and fanout. The strip's base registers stay
# within 0.05 ns of their offset to the partitions, and the spread of cclk
# over the base registers of both levels and the new flops stays within
# 0.5 ns at both corners. That keeps 0.1 ns of the specification's 0.6 ns
# skew for the routed wires, which the flat clock figures judge.
set offset_margin 0.05
set skew_bound 0.5
set tree_faults [check_trees patched]
estimate_parasitics -placement
set figures [strip_figures]
set misses 0
puts [format "strip cclk offset to the partitions: base %.3f ns, patched %.3f ns" \
  [dict get $base_figures offset] [dict get $figures offset]]
if {abs([dict get $figures offset] - [dict get $base_figures offset]) > $offset_margin} {
  puts "the patch moves the strip's base registers off the partitions"
  incr misses
}
foreach corner {slow fast} {
  lassign [dict get $figures $corner] earliest latest
  lassign [dict get $base_figures $corner] base_earliest base_latest
  foreach iterm [lindex [strip_registers] 1] {
    set arrival [clock_arrival [iterm_name $iterm] cclk $corner]
    puts [format "%s %s: cclk arrival %.3f ns, %+.3f ns from the base's latest" $corner [iterm_name $iterm] \
      $arrival [expr {$arrival - $base_latest}]]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set verdict within
  if {$latest - $earliest > $skew_bound} {
    set verdict OVER
    incr misses
  }
  puts [format "%s cclk registers of both levels: base %.3f to %.3f ns, patched %.3f to %.3f ns, spread %.3f ns, %s %.2f ns" \
    $corner $base_earliest $base_latest $earliest $latest [expr {$latest - $earliest}] $verdict $skew_bound]
}
report_top_clock_figures patched

if {$tree_faults > 0} {
  error "$tree_faults reset or test trees lost their balance or the fanout limit"
}
if {$misses > 0} {
  error "$misses cclk figures off their bounds, see the lines above"
}

eco_write_list $build_dir/removed_cells.txt [lsort $eco_removed]
eco_write_list $build_dir/added_cells.txt [lsort $eco_cells]
write_db $build_dir/patched.odb
