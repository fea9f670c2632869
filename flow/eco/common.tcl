set eco_fanout 8

# A new clock leaf drives a few flops, and its input loads a branch that
# base flops share, so it is a small buffer whatever the leaf beside it is.
set eco_clock_leaf sg13g2_buf_4

# records of the patch
set eco_cells {}
set eco_registers {}
set eco_touched [dict create]
set eco_groups [dict create]
set eco_choices {}
set eco_joins {}
set eco_sweeps {}
set eco_ports {}
set eco_removed {}
set eco_pinned {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# connects a pin, and marks the nets that it leaves and joins for routing
proc eco_attach {inst pin net} {
  set iterm [eco_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach other $held {
    $other setDoNotTouch 1
  }
}

proc eco_new_inst {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [eco_block] $lib_master $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::eco_cells $name
  return $inst
}

proc eco_new_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] $name]
  }
  eco_touch $net
  return $net
}

# commands of the patch script

proc eco_cell {name master} {
  eco_new_inst $name $master
}

proc eco_register {name master} {
  eco_new_inst $name $master
  lappend ::eco_registers $name
}

proc eco_net {name} {
  eco_new_net $name
}

proc eco_connect {inst pin net} {
  eco_attach [eco_inst $inst] $pin [eco_find_net $net]
}

proc eco_group {id names} {
  dict set ::eco_groups $id [lmap name $names {eco_find_net $name}]
}

# a pin on a base net of a group, chosen once the cell has a place
proc eco_connect_group {inst pin id} {
  lappend ::eco_choices [list $inst $pin $id]
}

proc eco_join_clock {inst pin port} {
  lappend ::eco_joins [list clock $inst $pin [[[eco_block] findBTerm $port] getNet]]
}

# a flop behind a clock gate joins the tree below that gate's output
proc eco_join_gated_clock {inst pin gate} {
  set output [[eco_inst $gate] findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "clock gate $gate drives no net"
  }
  lappend ::eco_joins [list clock $inst $pin [$output getNet]]
}

proc eco_join_reset {inst pin id} {
  lappend ::eco_joins [list reset $inst $pin [lindex [dict get $::eco_groups $id] 0]]
}

proc eco_sweep_after {inst pin} {
  set net [[eco_iterm [eco_inst $inst] $pin] getNet]
  if {$net ne "NULL"} {
    lappend ::eco_sweeps [$net getName]
  }
}

proc eco_output_port {port net} {
  lappend ::eco_ports [list $port $net]
}

# places

proc eco_xy {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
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

proc eco_driver_xy {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  if {[string match "*dbBTerm*" $driver]} {
    return [eco_xy $driver]
  }
  return [eco_xy [$driver getInst]]
}

proc eco_load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Each new cell goes to the middle of what it connects to: the drivers of
# base nets and the other pins of new nets. Cells whose neighbours have no
# place yet wait for a later round.
proc eco_spread {rounds} {
  set placed [dict create]
  foreach name $::eco_cells {
    set inst [eco_inst $name]
    if {[$inst getPlacementStatus] ne "NONE"} {
      dict set placed $name 1
    }
  }
  set pending [dict create]
  foreach choice $::eco_choices {
    lassign $choice inst pin id
    dict lappend pending $inst [lindex [dict get $::eco_groups $id] 0]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $::eco_cells {
      if {$name in $::eco_pinned} {
        continue
      }
      set inst [eco_inst $name]
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set driver [eco_driver $net]
        if {$driver ne "NULL" && ![eco_is_new $driver]} {
          lappend points [eco_driver_xy $net]
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {![eco_is_new $other] || [dict exists $placed [$other_inst getName]]} {
            lappend points [eco_xy $other_inst]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [eco_xy $bterm]
        }
      }
      if {[dict exists $pending $name]} {
        foreach net [dict get $pending $name] {
          lappend points [eco_driver_xy $net]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x / [llength $points] - $width / 2}] [expr {$y / [llength $points] - $height / 2}]
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
  set unplaced [expr {[llength $::eco_cells] - [dict size $placed]}]
  if {$unplaced > 0} {
    error "$unplaced new cells found no neighbour with a place"
  }
}

proc eco_is_new {object} {
  if {[string match "*dbBTerm*" $object]} {
    return 0
  }
  if {[string match "*dbITerm*" $object]} {
    set object [$object getInst]
  }
  return [expr {[$object getName] in $::eco_cells}]
}

# Of the base nets with the function that a pin needs, the one whose driver
# is nearest and has room under the fanout limit is taken. Tree nets are
# taken only where no other net carries the function.
proc eco_choose_nets {} {
  set chosen 0
  foreach choice $::eco_choices {
    lassign $choice name pin id
    set inst [eco_inst $name]
    set here [eco_xy $inst]
    set best ""
    foreach net [dict get $::eco_groups $id] {
      set rank [expr {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" ? 2 : 0}]
      if {[eco_load_count $net] >= $::eco_fanout} {
        incr rank
      }
      set distance [eco_distance $here [eco_driver_xy $net]]
      if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $rank $distance $net]
      }
    }
    lassign $best rank distance net
    if {$rank % 2 == 1} {
      set root [tree_root $net]
      set tree [eco_tree_nets $root]
      lassign [eco_net_depth $tree $net] depth inverted
      if {$depth > 0} {
        set net [lindex [eco_tree_slot $tree $depth $inverted $here $::eco_reach repair] 0]
      } else {
        puts "note: $name/$pin takes [$net getName] at the fanout limit"
      }
    }
    eco_attach $inst $pin $net
    incr chosen
  }
  set ::eco_choices {}
  puts "$chosen pins on base nets"
}

# trees

# nets of a buffered tree below a root as {net depth inverted}
proc eco_tree_nets {root} {
  set result {}
  set level [list [list $root 0]]
  set depth 0
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      lappend result [list $net $depth $inverted]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [tree_kind $inst]
        set output [output_iterm $inst]
        if {$kind ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
    set level $next
    incr depth
  }
  return $result
}

proc eco_drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A net of the tree at a depth and polarity with room for one more load
# near a point, within the reach or little further than the nearest net of
# that depth. Where none has room, a copy of the nearest net's driver is
# hung on the nearest net with room one level up, beside that driver. An
# empty reach takes the nearest net at any distance.
proc eco_tree_slot {tree depth inverted point reach label {master ""}} {
  set nearest ""
  set candidates {}
  foreach entry $tree {
    lassign $entry net net_depth net_inverted
    if {$net_depth != $depth || $net_inverted != $inverted} {
      continue
    }
    set distance [eco_distance $point [eco_driver_xy $net]]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
    if {[eco_load_count $net] < $::eco_fanout} {
      lappend candidates [list $distance $net]
    }
  }
  set roomy ""
  foreach candidate $candidates {
    set distance [lindex $candidate 0]
    if {$reach ne "" && $distance > max($reach, [lindex $nearest 0] + $reach / 2)} {
      continue
    }
    if {$roomy eq "" || $distance < [lindex $roomy 0]} {
      set roomy $candidate
    }
  }
  if {$roomy ne ""} {
    return [list [lindex $roomy 1] $tree]
  }
  if {$nearest eq "" || $depth == 0} {
    error "tree $label has no room at depth $depth"
  }
  set template [[eco_driver [lindex $nearest 1]] getInst]
  set kind [tree_kind $template]
  set parent_inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
  lassign [eco_tree_slot $tree [expr {$depth - 1}] $parent_inverted [eco_xy $template] {} $label] parent tree
  if {$master eq "" || $kind ne "buf"} {
    set master [[$template getMaster] getName]
  }
  set index [llength $::eco_cells]
  set cell [eco_new_inst eco_${label}_tree_$index $master]
  set net [eco_new_net eco_${label}_tree_${index}_net]
  $net setSigType [[lindex $nearest 1] getSigType]
  eco_attach $cell [[[input_iterm $template] getMTerm] getName] $parent
  eco_attach $cell [[[output_iterm $template] getMTerm] getName] $net
  lassign [$template getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {[$template isDoNotTouch]} {
    $cell setDoNotTouch 1
  }
  if {[[lindex $nearest 1] isDoNotTouch]} {
    $net setDoNotTouch 1
  }
  puts "new $label branch [$cell getName] ($master) at depth $depth beside [$template getName]"
  lappend tree [list $net $depth $inverted]
  return [list $net $tree]
}

proc eco_net_depth {tree net} {
  foreach entry $tree {
    if {[lindex $entry 0] eq $net} {
      return [lrange $entry 1 2]
    }
  }
  error "net [$net getName] is not in the tree"
}

# Each new flop joins a tree at the depth of the nearest net that drives
# registers, on a net with room.
proc eco_join_tree {kind root inst pin inverted reach {leaf_master ""}} {
  set tree [eco_tree_nets $root]
  set here [eco_xy $inst]
  set nearest ""
  foreach entry $tree {
    lassign $entry net depth net_inverted
    if {$net_inverted != $inverted || ![eco_drives_registers $net]} {
      continue
    }
    set distance [eco_distance $here [eco_driver_xy $net]]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $depth]
    }
  }
  if {$nearest eq ""} {
    error "no leaf in the $kind tree of [$root getName]"
  }
  set label [string map {clock clock reset reset test scan} $kind]
  lassign [eco_tree_slot $tree [lindex $nearest 1] $inverted $here $reach $label $leaf_master] net tree
  eco_attach $inst $pin $net
  return [lindex $nearest 1]
}

proc eco_join_trees {reach} {
  foreach join $::eco_joins {
    lassign $join kind name pin net
    set inst [eco_inst $name]
    if {$kind eq "clock"} {
      set depth [eco_join_tree clock $net $inst $pin 0 $reach $::eco_clock_leaf]
    } else {
      set root [tree_root $net]
      set inverted [lindex [eco_net_depth [eco_tree_nets $root] $net] 1]
      set depth [eco_join_tree reset $root $inst $pin $inverted $reach]
    }
    puts "$name/$pin joins the $kind tree at depth $depth"
  }
  # scan_en is held in both timed modes and shifts at a quarter of the
  # clock, so its leaves may reach three times as far
  set scan_root [[[eco_block] findBTerm scan_en] getNet]
  foreach name $::eco_registers {
    set inst [eco_inst $name]
    set depth [eco_join_tree test $scan_root $inst SCE 0 [expr {3 * $reach}]]
    puts "$name/SCE joins the scan_en tree at depth $depth"
  }
}

# dead logic

# Drivers of nets that lost every load are removed, and so on up their
# inputs. Diodes on such nets go with them. Registers, macros and ports
# stay, and so do nets that a pin may still choose.
proc eco_sweep {} {
  set pending [dict create]
  foreach choice $::eco_choices {
    foreach net [dict get $::eco_groups [lindex $choice 2]] {
      dict set pending [$net getName] 1
    }
  }
  set queue $::eco_sweeps
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[eco_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [dict exists $pending $name]} {
      continue
    }
    set driver ""
    set diodes {}
    set live 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[output_iterm $inst] eq "NULL" && ![[$inst getMaster] isBlock]} {
        lappend diodes $inst
      } else {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    if {$driver ne "" && ([$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock])} {
      continue
    }
    set inputs {}
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
          eco_touch [$iterm getNet]
        }
      }
    }
    # a dead gate may load a tree net, which is held, so the hold is lifted
    # while the gate goes
    foreach inst [concat $diodes [expr {$driver eq "" ? {} : [list $driver]}]] {
      set held {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$input_net isDoNotTouch]} {
          lappend held $input_net
          $input_net setDoNotTouch 0
        }
      }
      lappend ::eco_removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach input_net $held {
        $input_net setDoNotTouch 1
      }
    }
    dict unset ::eco_touched $name
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
  }
  puts "[llength $::eco_removed] dead cells removed"
}

# output ports

# A new output takes a pin on the same edge, layer and track pitch as the
# ports named by neighbours, one step past the last of them, and a buffer
# of the same size as theirs beside the pin, as their buffers stand.
proc eco_add_output {port net_name neighbours} {
  set block [eco_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach pattern $neighbours {
      if {[string match $pattern [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend pins [list [$box yMin] $box $bterm]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] < 2} {
    error "no neighbours for $port"
  }
  set step [expr {[lindex $pins 1 0] - [lindex $pins 0 0]}]
  set last [lindex $pins 0 1]
  set layer [$last getTechLayer]
  set y [expr {[$last yMin] - $step}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == [$last xMin]
            && [$box yMax] > $y - $step / 2 && [$box yMin] < $y + ([$last yMax] - [$last yMin]) + $step / 2} {
          error "the track of $port is taken by [$bterm getName]"
        }
      }
    }
  }
  set port_net [eco_new_net $port]
  set bterm [odb::dbBTerm_create $port_net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$last xMin] $y [$last xMax] [expr {$y + [$last yMax] - [$last yMin]}]
  $bpin setPlacementStatus PLACED
  puts [format "%s on %s at %.3f um, below %s" $port [$layer getName] [expr {($y + ([$last yMax] - [$last yMin]) / 2.0) / [$block getDefUnits]}] \
    [[lindex $pins 0 2] getName]]

  set template [[eco_driver [[lindex $pins 0 2] getNet]] getInst]
  set buffer [eco_new_inst eco_${port}_buffer [[$template getMaster] getName]]
  eco_attach $buffer [[[input_iterm $template] getMTerm] getName] [eco_find_net $net_name]
  eco_attach $buffer [[[output_iterm $template] getMTerm] getName] $port_net
  $buffer setLocation [lindex [$template getLocation] 0] $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_pinned [$buffer getName]
}

# Runs a repair command on the new logic alone: every base cell and every
# net that the patch did not touch is held while it runs. Cells that the
# repair adds or resizes join the new cells, and their nets are routed.
proc eco_repair {command} {
  set block [eco_block]
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $::eco_touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [$inst getName] ni $::eco_cells} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  uplevel #0 $command
  foreach object $held {
    $object setDoNotTouch 0
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {$name ni $::eco_cells} {
      lappend ::eco_cells $name
    }
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
    incr changed
  }
  return $changed
}

# legal places for the new cells alone
proc eco_legalize {} {
  set held {}
  foreach inst [[eco_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::eco_cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# scan

# Each new flop goes into the chain of its clock domain ahead of the
# nearest flop of those chains.
proc eco_stitch {chain_in chain_out domain} {
  set block [eco_block]
  set header {}
  set chains {}
  set source [open $chain_in]
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[string match "#*" $line]} {
      lappend header $line
    } elseif {[string match "chain *" $line]} {
      lappend chains [list [lrange $line 1 5] {}]
    } else {
      lset chains end 1 [concat [lindex $chains end 1] [list $line]]
    }
  }
  close $source

  set flops {}
  foreach chain $chains {
    lassign $chain fields members
    if {[lindex $fields 1] ne $domain} {
      continue
    }
    foreach member $members {
      set inst [$block findInst [string map {[ \\[ ] \\]} $member]]
      if {$inst eq "NULL"} {
        error "chain flop $member is not in the database"
      }
      lappend flops [list $inst [lindex $fields 0] $member]
    }
  }
  foreach name $::eco_registers {
    set inst [eco_inst $name]
    set here [eco_xy $inst]
    set best ""
    foreach entry $flops {
      set distance [eco_distance $here [eco_xy [lindex $entry 0]]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$entry]
      }
    }
    lassign $best distance next index member
    set next_scd [eco_iterm $next SCD]
    set q [eco_iterm $inst Q]
    if {[$q getNet] eq "NULL"} {
      eco_attach $inst Q [eco_new_net eco_[regsub -all {[^A-Za-z0-9]+} $name _]_scan_q]
    }
    eco_attach $inst SCD [$next_scd getNet]
    eco_attach $next SCD [$q getNet]
    set plain [string map {\\ {}} $name]
    set position [lsearch -exact [lindex $chains $index 1] $member]
    lset chains $index 1 [linsert [lindex $chains $index 1] $position $plain]
    lappend flops [list $inst $index $plain]
    puts [format "%s into chain %d ahead of %s, %.1f um away" $plain $index $member \
      [expr {$distance / double([$block getDefUnits])}]]
  }

  set target [open $chain_out w]
  puts $target [join $header \n]
  foreach chain $chains {
    lassign $chain fields members
    lset fields end [llength $members]
    puts $target "chain [join $fields]"
    puts $target [join $members \n]
  }
  close $target
}

# Base fill goes back to its place where that is still free, and new fill
# closes the other gaps. Returns the names of the fill cells that gave way.
proc eco_restore_fill {file} {
  set block [eco_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $rows {
    dict set rows $y [lsort -integer -index 0 $spans]
  }

  set source [open $file]
  set entries [split [string trim [read $source]] \n]
  close $source
  set restored 0
  set removed {}
  foreach entry $entries {
    lassign $entry name master x y orient
    set lib_master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$lib_master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
      set spans [dict get $rows $y]
      set index [lsearch -integer -sorted -bisect -index 0 $spans [expr {$right - 1}]]
      if {$index >= 0 && [lindex $spans $index 1] > $x} {
        set clear 0
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $lib_master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      lappend removed $name
    }
  }
  puts "[llength $entries] fill cells of the base: $restored back in place, [llength $removed] gave way"
  filler_placement -prefix ECO_FILLER_ sg13g2_fill_*
  return $removed
}

proc eco_write_list {file items} {
  set target [open $file w]
  foreach item $items {
    puts $target $item
  }
  close $target
}
