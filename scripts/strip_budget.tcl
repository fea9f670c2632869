# vertical routing budget of the top's strip: nets that cross horizontal cuts,
# by class, against the Metal2 and Metal4 tracks that global routing can use
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set cut_count 12
if {[info exists ::env(CUTS)]} {
  set cut_count $::env(CUTS)
}
set adjustments {Metal2 0.3 Metal4 0.15}
if {[info exists ::env(ADJUSTMENTS)]} {
  set adjustments $::env(ADJUSTMENTS)
}

# strip and channel
set partition_left Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin])}]
  }
}
if {$partition_left == Inf} {
  error "no partition in [$block getName]"
}
set strip_left Inf
set strip_right 0
set strip_bottom Inf
set strip_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $partition_left} {
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set strip_right [expr {max($strip_right, [$box xMax])}]
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}
if {$strip_right == 0} {
  error "no strip rows west of the partitions"
}
set die [$block getDieArea]
set ys {}
for {set index 1} {$index <= $cut_count} {incr index} {
  lappend ys [expr {$strip_bottom + ($strip_top - $strip_bottom) * $index / ($cut_count + 1)}]
}

# units
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_partition\d} $name]} {
    return part
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)} $name - unit]} {
    return [string map {u_stream_ "" u_ ""} $unit]
  }
  return ""
}
proc source_unit {net depth} {
  global source_memo
  if {[info exists source_memo($net)]} {
    return $source_memo($net)
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result port
    }
  }
  if {$result eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set unit [unit_of $inst]
      if {$unit ne ""} {
        set result $unit
        break
      }
      if {$depth > 0} {
        set units {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND CLOCK}} {
            set unit [source_unit [$input getNet] [expr {$depth - 1}]]
            if {$unit ne "" && $unit ne "?"} {
              lappend units $unit
            }
          }
        }
        set units [lsort -unique $units]
        if {[llength $units] == 1} {
          set result [lindex $units 0]
        } elseif {[llength $units] > 1} {
          set result mixed
        }
      }
    }
  }
  if {$result eq ""} {
    set result "?"
  }
  set source_memo($net) $result
  return $result
}
proc sink_units {net depth} {
  global sink_memo
  if {[info exists sink_memo($net)]} {
    return $sink_memo($net)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne ""} {
      lappend result $unit
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set result [concat $result [sink_units [$output getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  set result [lsort -unique $result]
  set sink_memo($net) $result
  return $result
}

# classes of the nets
proc net_class {source sinks} {
  set all [concat $source $sinks]
  if {[lsearch -glob $all read_return*] >= 0 || ($source eq "part" && "reg_port" in $sinks) \
      || ($source eq "reg_port" && "part" in $sinks)} {
    return "register path"
  }
  if {$source eq "demux" && "part" in $sinks} {
    return "partition words"
  }
  if {$source eq "slot_map" || "slot_map" in $sinks} {
    return "slot table"
  }
  if {[string match unpacker* $source] && [llength $sinks] == 1 && [string match unpacker* [lindex $sinks 0]] \
      && [lindex $sinks 0] ne $source} {
    return "word chain"
  }
  if {[llength $sinks] == 1 && [lindex $sinks 0] eq $source} {
    return "within a unit"
  }
  if {$source eq "port" || "port" in $sinks} {
    return "ports and scan"
  }
  return "other"
}

# demand
set demand [dict create]
set keys [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set low Inf
  set high -Inf
  set west 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$x <= $partition_left} {
      set west 1
    }
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= $partition_left} {
      set west 1
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  if {!$west} {
    continue
  }
  set crossed {}
  foreach y $ys {
    if {$low < $y && $high > $y} {
      lappend crossed $y
    }
  }
  if {$crossed eq {}} {
    continue
  }
  set source [source_unit $net 6]
  set sinks [sink_units $net 6]
  set class [net_class $source $sinks]
  if {[llength $sinks] > 2} {
    set sink_text many
  } elseif {$sinks eq {}} {
    set sink_text "?"
  } else {
    set sink_text [join $sinks +]
  }
  foreach y $crossed {
    dict incr demand "$class|$y"
    dict incr keys "$source>$sink_text|$y"
  }
}

# supply
# A track is closed at a cut where a supply wire or via on its layer lies
# within a row height of the cut, since a vertical wire cannot pass it.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] > $partition_left || [$box xMax] < $strip_left} {
        continue
      }
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend supply_boxes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc layer_tracks {layer_name} {
  global block partition_left strip_left
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set xs {}
  foreach x [$grid getGridX] {
    if {$x >= $strip_left && $x < $partition_left} {
      lappend xs $x
    }
  }
  return $xs
}
set supply [dict create]
foreach {layer_name adjustment} $adjustments {
  set xs [layer_tracks $layer_name]
  set half_width [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getWidth] / 2}]
  foreach y $ys {
    set closed 0
    foreach x $xs {
      foreach box $supply_boxes {
        lassign $box layers x0 y0 x1 y1
        if {$layer_name in $layers && $x + $half_width > $x0 && $x - $half_width < $x1 \
            && $y + $row_height > $y0 && $y - $row_height < $y1} {
          incr closed
          break
        }
      }
    }
    set open [expr {[llength $xs] - $closed}]
    dict set supply "$layer_name|$y" [list [llength $xs] $closed [expr {int($open * (1.0 - $adjustment))}]]
  }
}

# report
puts [format "strip x %.2f to %.2f um, partitions from %.2f um, cuts every %.1f um" \
  [expr {double($strip_left) / $dbu}] [expr {double($strip_right) / $dbu}] [expr {double($partition_left) / $dbu}] \
  [expr {double($strip_top - $strip_bottom) / ($cut_count + 1) / $dbu}]]
puts -nonewline [format "%-34s" "cut y (um)"]
foreach y $ys {
  puts -nonewline [format "%7.0f" [expr {double($y) / $dbu}]]
}
puts ""
set classes {"partition words" "register path" "slot table" "word chain" "within a unit" "ports and scan" "other"}
set totals [lrepeat [llength $ys] 0]
foreach class $classes {
  puts -nonewline [format "%-34s" $class]
  set index 0
  foreach y $ys {
    set count 0
    if {[dict exists $demand "$class|$y"]} {
      set count [dict get $demand "$class|$y"]
    }
    lset totals $index [expr {[lindex $totals $index] + $count}]
    puts -nonewline [format "%7d" $count]
    incr index
  }
  puts ""
}
puts -nonewline [format "%-34s" "nets crossing"]
foreach total $totals {
  puts -nonewline [format "%7d" $total]
}
puts ""
set usable [lrepeat [llength $ys] 0]
foreach {layer_name adjustment} $adjustments {
  foreach {label field} {"tracks" 0 "closed by the grid" 1} {
    puts -nonewline [format "%-34s" "$layer_name $label"]
    foreach y $ys {
      puts -nonewline [format "%7d" [lindex [dict get $supply "$layer_name|$y"] $field]]
    }
    puts ""
  }
  puts -nonewline [format "%-34s" "$layer_name usable at $adjustment"]
  set index 0
  foreach y $ys {
    set count [lindex [dict get $supply "$layer_name|$y"] 2]
    lset usable $index [expr {[lindex $usable $index] + $count}]
    puts -nonewline [format "%7d" $count]
    incr index
  }
  puts ""
}
puts -nonewline [format "%-34s" "usable tracks"]
foreach count $usable {
  puts -nonewline [format "%7d" $count]
}
puts ""
puts -nonewline [format "%-34s" "demand / usable"]
set worst 0
set worst_ratio 0.0
set index 0
foreach total $totals count $usable {
  set ratio [expr {double($total) / $count}]
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst $index
  }
  puts -nonewline [format "%6.0f%%" [expr {100.0 * $ratio}]]
  incr index
}
puts ""
set worst_y [lindex $ys $worst]
puts [format "worst cut at y %.0f um: %d nets against %d usable tracks (%.0f%%)" [expr {double($worst_y) / $dbu}] \
  [lindex $totals $worst] [lindex $usable $worst] [expr {100.0 * $worst_ratio}]]
set largest {}
dict for {key count} $keys {
  lassign [split $key |] name y
  if {$y == $worst_y && $count >= 10} {
    lappend largest [list $name $count]
  }
}
foreach entry [lsort -integer -decreasing -index 1 $largest] {
  puts [format "  %-40s %5d" {*}$entry]
}
