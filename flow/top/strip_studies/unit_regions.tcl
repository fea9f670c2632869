# unpacker regions
# Each unpacker is kept whole in a region of its own, stacked at the height
# of the link pins, so that its internal nets stay short and only its word
# and the slot data run along the strip.
proc unit_of_cell {name} {
  if {[regexp {^u_stream_unpacker(\d)\.} [string map {\\ {}} $name] - index]} {
    return $index
  }
  return -1
}
set unit_count 4
set unit_members [lrepeat $unit_count {}]
foreach inst [$block getInsts] {
  set unit [unit_of_cell [$inst getName]]
  if {$unit >= 0} {
    set cell_units($inst) $unit
    lset unit_members $unit [concat [lindex $unit_members $unit] [list $inst]]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[info exists cell_units($inst)] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set unit -1
    set single 1
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set single 0
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_inst [$sink getInst]
        if {![info exists cell_units($sink_inst)] || ($unit >= 0 && $cell_units($sink_inst) != $unit)} {
          set single 0
          break
        }
        set unit $cell_units($sink_inst)
      }
    }
    if {$single && $outputs > 0 && $unit >= 0} {
      set cell_units($inst) $unit
      lset unit_members $unit [concat [lindex $unit_members $unit] [list $inst]]
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

set partition_left Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin])}]
  }
}
set strip_left Inf
set strip_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $partition_left} {
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set strip_right [expr {max($strip_right, [$box xMax])}]
  }
}
set link_pin [lindex [[$block findBTerm link_valid] getBPins] 0]
set link_y [[$link_pin getBBox] yMin]
set areas {}
foreach members $unit_members {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lappend areas $area
}
set total_height 0
set heights {}
foreach area $areas {
  set height [expr {round($area / $unit_region_utilization / ($strip_right - $strip_left))}]
  lappend heights $height
  incr total_height $height
}
set y [expr {$link_y - $total_height / 2}]
for {set unit 0} {$unit < $unit_count} {incr unit} {
  set region [odb::dbRegion_create $block unpacker_region_$unit]
  set height [lindex $heights $unit]
  odb::dbBox_create $region $strip_left $y $strip_right [expr {$y + $height}]
  set group [odb::dbGroup_create $region unpacker_region_$unit]
  foreach inst [lindex $unit_members $unit] {
    $group addInst $inst
  }
  puts [format "unpacker %d: %d cells, %.0f um2, y %.1f to %.1f um" $unit [llength [lindex $unit_members $unit]] \
    [expr {[lindex $areas $unit] / $dbu / $dbu}] [expr {double($y) / $dbu}] [expr {double($y + $height) / $dbu}]]
  set y [expr {$y + $height}]
}
