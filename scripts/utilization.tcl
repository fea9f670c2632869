set level $::env(UTIL_LEVEL)
set limit $::env(UTIL_LIMIT)

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# The own core of a partition is its core. That of the top is the strip,
# the rows west of the partitions, so the partitions, the channels and the
# east column of port buffers are left out.
set partition_left Inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "scaler_partition"} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin])}]
  }
}
if {$level eq "top"} {
  if {$partition_left == Inf} {
    error "[$block getName] holds no partition"
  }
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $partition_left} {
      continue
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
} elseif {$level eq "partition"} {
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] left bottom right top
} else {
  error "unknown level $level, expected top or partition"
}
set own_area [expr {($right - $left) * ($top - $bottom) / $dbu / $dbu}]

# standard cells and SRAMs inside the own core, fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master getName] eq "scaler_partition"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    incr outside
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $own_area}]
puts [format "%s %s: own core %.0f um2 (%.2f x %.2f um), %d cells %.0f um2, %d SRAMs %.0f um2, %d cells outside" \
  $level [$block getName] $own_area [expr {($right - $left) / $dbu}] [expr {($top - $bottom) / $dbu}] \
  $cells $cell_area $macros $macro_area $outside]
if {$utilization > $limit} {
  puts [format "utilization %s %.1f%% (limit %.1f%%) MISSED" $level $utilization $limit]
  exit 1
}
puts [format "utilization %s %.1f%% (limit %.1f%%) met" $level $utilization $limit]
