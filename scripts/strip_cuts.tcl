# nets crossing horizontal cuts of the strip, by source unit and sink units
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ys {600 1300 1950 2600 3250 3900 4550}
proc unit_of {inst} {
  set n [$inst getName]
  if {[regexp {^(u_[a-z_]+[0-9]*)} $n - u]} { if {[string match u_partition* $u]} {return part}; return [string map {u_stream_ "" u_ ""} $u] }
  return ""
}
# backward: find source unit of a net through up to 6 combinational levels
proc src_unit {net depth} {
  global memo_src
  if {[info exists memo_src($net)]} {return $memo_src($net)}
  set r ""
  foreach bt [$net getBTerms] { if {[$bt getIoType] eq "INPUT"} {set r port} }
  if {$r eq ""} {
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} continue
      set inst [$it getInst]
      set u [unit_of $inst]
      if {$u ne "" && ([$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock])} {set r $u; break}
      if {$u ne ""} {set r $u; break}
      if {$depth > 0} {
        set us {}
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND CLOCK}} {
            set s [src_unit [$in getNet] [expr {$depth-1}]]
            if {$s ne "" && $s ne "?"} {lappend us $s}
          }
        }
        set us [lsort -unique $us]
        if {[llength $us] == 1} {set r [lindex $us 0]} elseif {[llength $us] > 1} {set r [join $us +]}
      }
    }
  }
  if {$r eq ""} {set r "?"}
  set memo_src($net) $r
  return $r
}
proc dst_units {net depth} {
  global memo_dst
  if {[info exists memo_dst($net)]} {return $memo_dst($net)}
  set r {}
  foreach bt [$net getBTerms] { if {[$bt getIoType] eq "OUTPUT"} {lappend r port} }
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set u [unit_of $inst]
    if {$u ne ""} {lappend r $u; continue}
    if {$depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set r [concat $r [dst_units [$out getNet] [expr {$depth-1}]]]
        }
      }
    }
  }
  set r [lsort -unique $r]
  set memo_dst($net) $r
  return $r
}
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ymin 1e12; set ymax -1e12; set n 0
  set sinks {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    set b [$inst getBBox]; set y [expr {([$b yMin]+[$b yMax])/2}]
    if {[[$inst getMaster] isBlock]} { lassign [$it getAvgXY] ok x y }
    set ymin [expr {min($ymin,$y)}]; set ymax [expr {max($ymax,$y)}]; incr n
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]; set y [expr {([$b yMin]+[$b yMax])/2}]
    set ymin [expr {min($ymin,$y)}]; set ymax [expr {max($ymax,$y)}]
  }
  set crosses {}
  foreach y $ys { if {$ymin < $y*$dbu && $ymax > $y*$dbu} {lappend crosses $y} }
  if {$crosses eq {}} continue
  set s [src_unit $net 6]
  if {[string length $s] > 30} {set s mixed}
  set sinks [dst_units $net 6]
  if {[llength $sinks] > 2} {set sk many} elseif {$sinks eq {}} {set sk "?"} else {set sk [join $sinks +]}
  set key "$s>$sk"
  foreach y $crosses { dict incr counts "$key|$y" }
}
set keys [lsort -unique [lmap k [dict keys $counts] {lindex [split $k |] 0}]]
set rows {}
foreach k $keys {
  set row {}; set sum 0
  foreach y $ys { set c 0; if {[dict exists $counts "$k|$y"]} {set c [dict get $counts "$k|$y"]}; lappend row $c; incr sum $c }
  lappend rows [list $k $sum $row]
}
puts -nonewline [format "%-44s" "source>sinks"]; foreach y $ys {puts -nonewline [format "%6d" $y]}; puts ""
set tot [lrepeat [llength $ys] 0]
foreach r [lsort -integer -decreasing -index 1 $rows] {
  lassign $r k sum row
  set i 0; foreach c $row { lset tot $i [expr {[lindex $tot $i]+$c}]; incr i }
  if {$sum < 40} continue
  puts -nonewline [format "%-44s" $k]; foreach c $row {puts -nonewline [format "%6d" $c]}; puts ""
}
puts -nonewline [format "%-44s" total]; foreach c $tot {puts -nonewline [format "%6d" $c]}; puts ""
