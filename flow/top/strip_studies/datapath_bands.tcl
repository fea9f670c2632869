# datapath bands
# The word datapath from the unpackers through the arbiter and the link FIFO
# to the demux is cut into bands along the strip, one for each bit of a
# pixel (bits 24p + c of a word share band c) and one for the word's flags.
# A pixel moves between word positions only in steps of whole pixels, so
# every register that holds a bit of a band, and the logic between them,
# stays inside it and only controls and the slot data cross the bands.
proc datapath_band {name} {
  set name [string map {\\ {}} [regsub {\$.*$} $name {}]]
  if {[regexp {^u_stream_unpacker\d\.(red|green)\[(\d+)\]$} $name - field bit]} {
    return [expr {($field eq "red" ? 16 : 8) + $bit % 8}]
  }
  if {[regexp {^u_stream_unpacker\d\.(entry0|entry1|acc_pixels|quad_pixels)\[(\d+)\]$} $name - field bit] ||
      [regexp {^u_word_arbiter\.write_word\[(\d+)\]$} $name - bit] ||
      [regexp {^u_link_fifo\.gen_entry\[\d+\]\.stored\[(\d+)\]$} $name - bit] ||
      [regexp {^u_stream_demux\.in_data\[(\d+)\]$} $name - bit]} {
    return [expr {$bit < 120 ? $bit % 24 : 24}]
  }
  if {[regexp {^u_stream_demux\.in_(count|sof|sol|eol)} $name]} {
    return 24
  }
  return -1
}

set band_count 25
set band_members [lrepeat $band_count {}]
foreach inst [$block getInsts] {
  set band [datapath_band [$inst getName]]
  if {$band >= 0} {
    lset band_members $band [concat [lindex $band_members $band] [list $inst]]
  }
}

# The logic cones that feed only one band join it, found backward from the
# band registers, so multiplexers stay with the bits that they select.
proc cell_band {inst} {
  global cell_bands
  if {[info exists cell_bands($inst)]} {
    return $cell_bands($inst)
  }
  return -1
}
foreach band_index [lsearch -all [lmap members $band_members {expr {[llength $members] > 0}}] 1] {
  foreach inst [lindex $band_members $band_index] {
    set cell_bands($inst) $band_index
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists cell_bands($inst)] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set band -1
    set single 1
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_band [cell_band [$sink getInst]]
        if {$sink_band < 0 || ($band >= 0 && $sink_band != $band)} {
          set single 0
          break
        }
        set band $sink_band
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set single 0
      }
    }
    if {$single && $outputs > 0 && $band >= 0} {
      set cell_bands($inst) $band
      lset band_members $band [concat [lindex $band_members $band] [list $inst]]
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

set core [$block getCoreArea]
set band_left [$core xMin]
set partition_left Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin])}]
  }
}
set strip_right 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] < $partition_left} {
    set strip_right [expr {max($strip_right, [[$row getBBox] xMax])}]
  }
}
# The bands take the west part of the strip only, because a region is closed
# to every other cell and the logic between the band registers, the control
# logic and the clock and repair buffers must sit beside them.
set band_right [expr {$band_left + round(($strip_right - $band_left) * $datapath_band_share / $dbu) * $dbu}]
set band_bottom [$core yMin]
set band_top [expr {[$core yMax] - round($datapath_north_reserve * $dbu)}]
set band_height [expr {($band_top - $band_bottom) / $band_count}]
for {set band 0} {$band < $band_count} {incr band} {
  set region [odb::dbRegion_create $block datapath_band_$band]
  set y0 [expr {$band_bottom + $band * $band_height}]
  odb::dbBox_create $region $band_left $y0 $band_right [expr {$y0 + $band_height}]
  set group [odb::dbGroup_create $region datapath_band_$band]
  foreach inst [lindex $band_members $band] {
    $group addInst $inst
  }
}
set band_area 0.0
foreach inst [concat {*}$band_members] {
  set master [$inst getMaster]
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "datapath bands: %d of %.1f um, %d cells of %.0f um2" $band_count [expr {double($band_height) / $dbu}] \
  [llength [concat {*}$band_members]] $band_area]
