set reset_pin RESET_B
set tree_ports {scan_en test_mode}

# tree shape
# The constraints limit every fanout to 8. Branches longer than 800 um get
# repeaters, and a leaf cluster stays within 250 um so that its wires need
# none. Repeaters every 400 um, the spacing of the clock trunks, took the
# top's trees to 18 stages along the strip at 58%.
set tree_fanout 8
set tree_segment 800.0
set tree_leaf_radius 250.0
set tree_near 20.0

# cell sizes
# Repair judges a reset net with a weak driver and a long wire open to a
# flip by switching neighbours. With trunks driven by the gates themselves,
# buf_2 cells and a drive limit of 0.25 ns, it found 26 tree nets so in its
# estimate, the worst at 0.81 of the supply. A buffer beside every driver,
# buf_4 at least and 0.15 ns left none. With the strip at 58% a reset
# passes two trees of about nine stages each between the link pins and the
# unpackers, and a limit of 0.07 ns keeps their recovery met in both modes.
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_inverters {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set tree_drive_limit 0.07

# buffers and inverters, which placement and repair use alike on wide nets
proc tree_kind {object} {
  if {[string match "*dbInst*" $object]} {
    set object [$object getMaster]
  }
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [$object getName] - kind]} {
    return $kind
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# driver of a net as an output pin of a cell, an input port, or NULL
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_port {object} {
  return [string match "*dbBTerm*" $object]
}

proc object_xy {object} {
  if {[is_port $object]} {
    lassign [$object getFirstPinLocation] - x y
  } else {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list $x $y]
}

proc object_name {object} {
  if {[is_port $object]} {
    return [$object getName]
  }
  return "[string map {\\ {}} [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# the net above any buffers and inverters
proc tree_root {net} {
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || [is_port $driver] || [tree_kind [$driver getInst]] eq ""} {
      return $net
    }
    set input [input_iterm [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Sinks below a root through buffers and inverters, each as {pin stages
# inverted}, and the cells and nets of the tree.
proc tree_walk {root} {
  set sinks {}
  set cells {}
  set nets {}
  set level [list [list $root 0]]
  set depth 0
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [tree_kind $inst]
        set output [output_iterm $inst]
        if {$kind ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend cells $inst
          lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        } elseif {$output eq "NULL" && ![[$inst getMaster] isBlock]} {
          # antenna diodes are no loads of the tree
          continue
        } else {
          lappend sinks [list $iterm $depth $inverted]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list $bterm $depth $inverted]
        }
      }
    }
    set level $next
    incr depth
  }
  return [list $sinks $cells $nets]
}

# Registers and ports that reach the inputs of the root's driver through
# buffers and inverters, as names.
proc tree_sources {root} {
  set driver [tree_driver $root]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[is_port $driver]} {
    return [list [$driver getName]]
  }
  set sources {}
  foreach input [[$driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set source [tree_driver [tree_root [$input getNet]]]
    if {$source eq "NULL"} {
      continue
    }
    if {[is_port $source]} {
      lappend sources [$source getName]
    } elseif {[[$source getInst] findITerm CLK] ne "NULL"} {
      lappend sources [regsub {\$_.*$} [string map {\\ {}} [[$source getInst] getName]] {}]
    }
  }
  return [lsort -unique $sources]
}

# Every net that reaches an asynchronous reset pin through buffers and
# inverters alone, driven by a register, a gate or a port, and the nets of
# the test ports. Tie cells, which hold the reset pins of registers without
# a reset, drive no tree.
proc tree_roots {} {
  global reset_pin tree_ports
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm $reset_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set root [tree_root [$pin getNet]]
    set driver [tree_driver $root]
    if {$driver eq "NULL"} {
      continue
    }
    if {![is_port $driver] && [input_iterm [$driver getInst]] eq "NULL"} {
      continue
    }
    dict set roots [$root getName] [list reset $root]
  }
  foreach port $tree_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set roots [[$bterm getNet] getName] [list test [$bterm getNet]]
    }
  }
  return [lmap name [lsort [dict keys $roots]] {dict get $roots $name}]
}

proc tree_label {root} {
  set sources [tree_sources $root]
  set registers [lsearch -all -inline $sources *.*]
  if {[llength $registers] == 1} {
    set label [lindex $registers 0]
  } elseif {[llength $sources] > 0} {
    set label [join $sources _]
  } else {
    set label [$root getName]
  }
  return [string trim [regsub -all {[^A-Za-z0-9]+} $label _] _]
}

# split items {x y ...} into count groups of near-equal size, cutting the
# longer side of their bounding box each time
proc split_items {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $count))}]
  set cut [expr {max(1, min([llength $items] - 1, $cut))}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {int($x / [llength $items])}] [expr {int($y / [llength $items])}]]
}

proc radius {items} {
  lassign [centroid $items] cx cy
  set far 0
  foreach item $items {
    set far [expr {max($far, abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy))}]
  }
  return $far
}

# nearest point in a row, so that legalization moves a buffer little
proc snap_to_rows {x y} {
  global tree_row_boxes
  set best ""
  foreach box $tree_row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc load_capacitance {object} {
  if {[is_port $object]} {
    return 0.0
  }
  set lib_pin [get_lib_pins -quiet */[[[$object getInst] getMaster] getName]/[[$object getMTerm] getName]]
  if {$lib_pin eq ""} {
    return 0.0
  }
  return [get_property [lindex $lib_pin 0] capacitance]
}

# A cell takes the smallest size whose drive resistance times its load
# stays within the limit, which keeps the output slew near 0.25 ns at the
# slow corner. The wire is taken as a star from the cell to each load.
proc tree_cell {cells x y loads} {
  global tree_drive_limit tree_wire_capacitance tree_dbu
  set load 0.0
  foreach object $loads {
    lassign [object_xy $object] lx ly
    set length [expr {double(abs($lx - $x) + abs($ly - $y)) / $tree_dbu}]
    set load [expr {$load + [load_capacitance $object] + $length * $tree_wire_capacitance}]
  }
  foreach cell $cells {
    set output [lindex [concat [get_lib_pins -quiet */$cell/X] [get_lib_pins -quiet */$cell/Y]] 0]
    if {[get_property $output drive_resistance] * $load <= $tree_drive_limit} {
      return $cell
    }
  }
  return [lindex $cells end]
}

# a new cell at the nearest place in a row, driving the given loads on a
# new net, or on the given net; returns its input pin
proc add_tree_cell {label x y loads {cells ""} {net ""}} {
  global tree_cells tree_index tree_built_insts tree_built_nets
  if {$cells eq ""} {
    set cells $tree_cells
  }
  set block [ord::get_db_block]
  lassign [snap_to_rows $x $y] x y
  set name tree_${label}_[incr tree_index($label)]
  set master [[ord::get_db] findMaster [tree_cell $cells $x $y $loads]]
  set inst [odb::dbInst_create $block $master ${name}_[expr {[tree_kind $master] eq "inv" ? "inverter" : "buffer"}]]
  if {$net eq ""} {
    set net [odb::dbNet_create $block $name]
  }
  [output_iterm $inst] connect $net
  foreach object $loads {
    $object disconnect
    $object connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend tree_built_insts $inst
  lappend tree_built_nets $net
  return [input_iterm $inst]
}

# repeaters from a parent at (px, py) toward a load at (x, y), placed from
# the load back, so that each drives the one after it
proc add_tree_repeaters {label px py x y count load} {
  for {set index $count} {$index > 0} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set load [add_tree_cell $label [expr {int($px + ($x - $px) * $share)}] \
      [expr {int($py + ($y - $py) * $share)}] [list $load]]
  }
  return $load
}

# Builds a tree of buffers from a net, whose driver stands at (dx, dy), to
# the given loads: leaf buffers over clusters of at most eight loads that
# lie close together, then levels of at most eight buffers each up to one
# buffer, which a chain of repeaters joins to the driver. In a balanced
# tree the longest branch of a level sets the repeaters of every branch of
# that level, so every load passes the same count of buffers; otherwise
# only the long branches get them. Returns the largest count of stages, the
# trunk, and for each level from the loads up its buffers, largest fanout
# and repeaters on its longest branch.
proc build_levels {net loads label dx dy port_driven balanced} {
  global tree_fanout tree_segment tree_leaf_radius tree_near tree_dbu
  set segment [expr {$tree_segment * $tree_dbu}]
  if {[llength $loads] == 1 && !$port_driven} {
    [lindex $loads 0] connect $net
    return [list 0 0 {}]
  }

  # leaf clusters
  set items [lmap object $loads {concat [object_xy $object] [list $object]}]
  set groups [split_items $items [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]]
  set leaf_radius [expr {$tree_leaf_radius * $tree_dbu}]
  set wide 1
  while {$wide} {
    set wide 0
    set next {}
    foreach group $groups {
      # A partition pin gets a diode on its net later, so its leaf keeps a
      # place free for it.
      set full 0
      if {[llength $group] >= $tree_fanout} {
        foreach item $group {
          set object [lindex $item 2]
          if {![is_port $object] && [[[$object getInst] getMaster] isBlock]} {
            set full 1
          }
        }
      }
      if {[llength $group] > 1 && ([radius $group] > $leaf_radius || $full)} {
        lappend next {*}[split_items $group 2]
        set wide 1
      } else {
        lappend next $group
      }
    }
    set groups $next
  }

  # levels up to a single buffer
  set levels {}
  while {1} {
    set nodes {}
    set longest 0
    foreach group $groups {
      lassign [centroid $group] x y
      foreach item $group {
        set longest [expr {max($longest, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
      }
      lappend nodes [list $x $y $group]
    }
    # Wires to the loads themselves get no repeaters. An unbalanced tree
    # gets them on its long branches alone.
    set spare [expr {[llength $levels] == 0 ? 0 : max(0, int(ceil(double($longest) / $segment)) - 1)}]
    set parents {}
    foreach node $nodes {
      lassign $node x y group
      set children {}
      foreach item $group {
        lassign $item lx ly child
        set count $spare
        if {!$balanced && $count > 0} {
          set length [expr {abs($lx - $x) + abs($ly - $y)}]
          set count [expr {max(0, int(ceil(double($length) / $segment)) - 1)}]
        }
        lappend children [add_tree_repeaters $label $x $y $lx $ly $count $child]
      }
      lappend parents [list $x $y [add_tree_cell $label $x $y $children]]
    }
    lappend levels [list [llength $nodes] [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] $spare]
    if {[llength $parents] == 1} {
      break
    }
    set groups [split_items $parents [expr {int(ceil(double([llength $parents]) / $tree_fanout))}]]
  }

  # The trunk starts with a buffer beside the driver, so that no gate or
  # port drives a long wire, and has one more every segment.
  lassign [lindex $parents 0] top_x top_y head
  set distance [expr {abs($dx - $top_x) + abs($dy - $top_y)}]
  set trunk [expr {int(ceil(double($distance) / $segment))}]
  if {$distance < $tree_near * $tree_dbu && !$port_driven} {
    set trunk 0
  }
  for {set index [expr {$trunk - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $trunk}]
    set head [add_tree_cell $label [expr {int($dx + ($top_x - $dx) * $share)}] \
      [expr {int($dy + ($top_y - $dy) * $share)}] [list $head]]
  }
  $head disconnect
  $head connect $net

  set stages $trunk
  foreach level $levels {
    incr stages [expr {1 + [lindex $level 2]}]
  }
  return [list $stages $trunk $levels]
}

# Takes out the buffers and inverters under a root and builds its tree
# anew. Loads that the old tree inverted get an inverter beside the driver
# and a tree of their own.
proc build_tree {root label balanced} {
  global tree_inverters tree_built_nets
  lassign [tree_walk $root] sinks cells nets
  foreach object [concat $cells $nets] {
    $object setDoNotTouch 0
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set driver [tree_driver $root]
  lassign [object_xy $driver] dx dy
  set direct [lmap sink $sinks {expr {[lindex $sink 2] ? [continue] : [lindex $sink 0]}}]
  set inverted [lmap sink $sinks {expr {[lindex $sink 2] ? [lindex $sink 0] : [continue]}}]
  lappend tree_built_nets $root

  set plan {}
  if {[llength $direct] > 0} {
    lappend plan direct [llength $direct] {*}[build_levels $root $direct $label $dx $dy [is_port $driver] $balanced]
  }
  if {[llength $inverted] > 0} {
    set net [odb::dbNet_create [ord::get_db_block] tree_${label}_inverted]
    lassign [build_levels $net $inverted $label $dx $dy 0 $balanced] stages trunk levels
    set head [lindex [$net getITerms] 0]
    [add_tree_cell $label $dx $dy [list $head] $tree_inverters $net] connect $root
    lappend plan inverted [llength $inverted] [expr {$stages + 1}] $trunk $levels
  }
  return $plan
}

proc build_trees {plan_file} {
  global tree_row_boxes tree_dbu tree_wire_capacitance tree_built_insts tree_built_nets tree_index
  set block [ord::get_db_block]
  set tree_dbu [$block getDefUnits]
  set tree_row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend tree_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - 1}]]
  }
  # wire capacitance in pF per um, from the wire settings in F per m
  set tree_wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
  set tree_built_insts {}
  set tree_built_nets {}
  array unset tree_index

  set plan_out [open $plan_file w]
  puts $plan_out "# tree kind label root, then for the loads taken straight and those taken inverted:"
  puts $plan_out "# polarity loads stages trunk {buffers largest-fanout repeaters-per-branch} for each level from the loads up"
  set labels {}
  foreach entry [tree_roots] {
    lassign $entry kind root
    set label [tree_label $root]
    while {$label in $labels} {
      append label _x
    }
    lappend labels $label
    set first [llength $tree_built_insts]
    # A reset tree is balanced, so that every register on it leaves reset
    # together. scan_en and test_mode are constant in both timed modes, so
    # their trees keep the fanout limit and short wires alone.
    set plan [build_tree $root $label [expr {$kind eq "reset"}]]
    set added [expr {[llength $tree_built_insts] - $first}]
    puts $plan_out "tree $kind $label [$root getName] $plan"
    foreach {polarity count stages trunk levels} $plan {
      set shape [join [lmap level $levels {
        lassign $level buffers fanout spare
        format "%d x fanout %d%s" $buffers $fanout [expr {$spare > 0 ? " + $spare repeaters" : ""}]
      }] ", "]
      puts [format "%s tree %s, %s: %d loads, %d stages, levels from the loads %s, trunk %d" \
        $kind $label $polarity $count $stages $shape $trunk]
    }
    puts "$kind tree $label: $added cells"
  }
  close $plan_out

  # Repair would rebuffer these nets and resize their cells, so they are
  # left as built. Placement improvement would move each cell toward the
  # middle of its pins and stretch the longest branch, so the cells keep
  # their legal places.
  detailed_placement
  foreach inst $tree_built_insts {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
  foreach net $tree_built_nets {
    $net setDoNotTouch 1
  }
  puts "reset and test trees: [llength $tree_built_insts] cells, [llength $tree_built_nets] nets kept as built"
}

# Nets of the trees that reach a pin of a hardened block, whose net takes
# a diode at global routing, are released; a held net takes no new pin.
proc release_block_nets {} {
  set released {}
  foreach entry [tree_roots] {
    lassign $entry kind root
    lassign [tree_walk $root] sinks cells nets
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          $net setDoNotTouch 0
          lappend released [$net getName]
          break
        }
      }
    }
  }
  return $released
}

# every net and cell of the trees held as built again
proc hold_trees {} {
  set count 0
  foreach entry [tree_roots] {
    lassign $entry kind root
    lassign [tree_walk $root] sinks cells nets
    foreach object [concat $cells $nets] {
      $object setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Each reset tree must still give every load of one polarity the same
# count of cells, and every tree must keep the fanout limit. Returns the
# number of trees that do not.
proc check_trees {stage} {
  global tree_fanout
  set faults 0
  foreach entry [tree_roots] {
    lassign $entry kind root
    lassign [tree_walk $root] sinks cells nets
    set fanout [tcl::mathfunc::max {*}[lmap net $nets {
      expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
    }]]
    set verdict ok
    if {$fanout > $tree_fanout} {
      set verdict "OVER THE FANOUT LIMIT"
    }
    set ranges {}
    foreach polarity {0 1} {
      set depths [lmap sink $sinks {expr {[lindex $sink 2] == $polarity ? [lindex $sink 1] : [continue]}}]
      if {[llength $depths] == 0} {
        continue
      }
      set shallow [tcl::mathfunc::min {*}$depths]
      set deep [tcl::mathfunc::max {*}$depths]
      lappend ranges [format "%d %s at %d to %d stages" [llength $depths] \
        [expr {$polarity ? "inverted loads" : "loads"}] $shallow $deep]
      if {$shallow != $deep && $kind eq "reset"} {
        set verdict UNBALANCED
      }
    }
    if {$verdict ne "ok"} {
      incr faults
    }
    puts [format "%s %s tree %s: %s, %d cells, largest fanout %d, %s" $stage $kind [tree_label $root] \
      [join $ranges ", "] [llength $cells] $fanout $verdict]
  }
  return $faults
}
