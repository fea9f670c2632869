# strip order
# The units are stacked along the strip in the order of the data flow, each
# in a region of its own sized from its cell area, so that only the word
# between two neighbours and the long buses cross a unit. Cells of no unit
# share the free bands. A logic cone that feeds only one unit joins it.
proc strip_unit {name} {
  global strip_units
  set name [string map {\\ {}} $name]
  foreach unit $strip_units {
    lassign $unit unit_name pattern
    if {[string match $pattern $name]} {
      return $unit_name
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [strip_unit [$inst getName]]
  if {$unit ne ""} {
    set cell_unit($inst) $unit
  }
}
# A multiplexer that selects among the registers of one unit belongs to it,
# so cones are joined forward from the unit's registers first.
for {set pass 0} {$pass < 8} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[info exists cell_unit($inst)] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set unit ""
    set single 1
    set data_inputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set source_inst [$source getInst]
        if {![info exists cell_unit($source_inst)]} {
          continue
        }
        incr data_inputs
        if {$unit ne "" && $cell_unit($source_inst) ne $unit} {
          set single 0
        }
        set unit $cell_unit($source_inst)
      }
    }
    if {$single && $data_inputs >= 2 && $unit ne ""} {
      set cell_unit($inst) $unit
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[info exists cell_unit($inst)] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set unit ""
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
        if {![info exists cell_unit($sink_inst)] || ($unit ne "" && $cell_unit($sink_inst) ne $unit)} {
          set single 0
          break
        }
        set unit $cell_unit($sink_inst)
      }
    }
    if {$single && $outputs > 0 && $unit ne ""} {
      set cell_unit($inst) $unit
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}
foreach inst [array names cell_unit] {
  lappend unit_cells($cell_unit($inst)) $inst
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
set core [$block getCoreArea]
# A column along the east side of the strip stays free of regions, because
# repair and clock buffers join no region and must sit beside their loads.
set region_right [expr {$strip_left + round(($strip_right - $strip_left) * $strip_region_share / $site_width_dbu) * $site_width_dbu}]

# north to south
set y [$core yMax]
foreach step $strip_order {
  lassign $step kind value least
  if {$kind in {free free_area}} {
    if {$kind eq "free"} {
      set height [expr {round($value * $dbu)}]
    } else {
      set height [expr {round($value * $dbu * $dbu / ($region_right - $strip_left))}]
    }
    puts [format "free band y %.1f to %.1f um" [expr {double($y - $height) / $dbu}] [expr {double($y) / $dbu}]]
    set y [expr {$y - $height}]
    continue
  }
  set area 0.0
  foreach inst $unit_cells($value) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization $strip_region_utilization
  if {[info exists strip_unit_utilization($value)]} {
    set utilization $strip_unit_utilization($value)
  }
  set height [expr {round($area / $utilization / ($region_right - $strip_left))}]
  if {$least ne ""} {
    set height [expr {max($height, round($least * $dbu))}]
  }
  set region [odb::dbRegion_create $block strip_$value]
  odb::dbBox_create $region $strip_left [expr {$y - $height}] $region_right $y
  set group [odb::dbGroup_create $region strip_$value]
  foreach inst $unit_cells($value) {
    $group addInst $inst
  }
  puts [format "unit %s: %d cells, %.0f um2, y %.1f to %.1f um" $value [llength $unit_cells($value)] \
    [expr {$area / $dbu / $dbu}] [expr {double($y - $height) / $dbu}] [expr {double($y) / $dbu}]]
  set y [expr {$y - $height}]
}
puts [format "%.1f um left at the south end" [expr {double($y - [$core yMin]) / $dbu}]]
