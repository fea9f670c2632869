source flow/top/design.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply pins by their use
set supply_pins {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
      dict set supply_pins [$mterm getName] $use
    }
  }
}
dict for {pin use} $supply_pins {
  set pattern "^[string map {! \\!} $pin]\$"
  if {$use eq "POWER"} {
    add_global_connection -net VDD -pin_pattern $pattern -power
  } else {
    add_global_connection -net VSS -pin_pattern $pattern -ground
  }
  puts "supply pin $pin on [expr {$use eq "POWER" ? "VDD" : "VSS"}]"
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strip
# No stripe stands over the strip's rows, since each stripe's via stacks
# close a tenth of its vertical tracks. The rails run on into the channel
# west of the partitions instead, where a VDD and a VSS stripe join them to
# the straps. The rows that carry the rails there exist only while the grid
# is built.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set partition_left Inf
set partition_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_left [expr {min($partition_left, [[$inst getBBox] xMin] / double($dbu))}]
    set partition_right [expr {max($partition_right, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set strip_right 0.0
set east_left Inf
set east_right 0.0
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] / double($dbu) < $partition_left} {
    set strip_right [expr {max($strip_right, [$box xMax] / double($dbu))}]
    lappend strip_rows $row
  } else {
    set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
    set east_right [expr {max($east_right, [$box xMax] / double($dbu))}]
  }
}

set rail_sites 30
set channel_rows {}
foreach row $strip_rows {
  set site [$row getSite]
  lappend channel_rows [odb::dbRow_create $block channel_rail_[llength $channel_rows] $site \
    [expr {round($strip_right * $dbu)}] [[$row getBBox] yMin] [$row getOrient] HORIZONTAL $rail_sites [$site getWidth]]
}
set channel_stripe 2.5
set channel_spacing 3.0
set channel_offset [expr {$strip_right + 2.0 - $core_left}]
puts [format "strip to %.2f um, partitions from %.2f um, rails on to %.2f um, stripes from %.2f um" \
  $strip_right $partition_left [expr {$strip_right + $rail_sites * $site_width}] [expr {$core_left + $channel_offset}]]

# The die's TopMetal2 straps are the top's supply pins. At 10 um every
# 100 um they cross each partition's stripes about a dozen times. Their
# offset keeps every strap clear of the ends of the partitions' stripes,
# where a partial overlap leaves no room for a via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $channel_stripe -pitch 100.0 -spacing $channel_spacing \
  -offset $channel_offset -number_of_straps 1
# One VDD and one VSS stripe over the east column join its rails to the
# TopMetal2 straps.
set column_stripe 4.0
set column_spacing [expr {$east_right - $east_left - 2 * $column_stripe - 3.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $column_stripe -pitch 100.0 -spacing $column_spacing \
  -offset [expr {$east_left + 1.5 - $core_left}] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 40.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 supply pins
define_pdn_grid -macro -name partition -cells $partition_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
foreach row $channel_rows {
  odb::dbRow_destroy $row
}

# The grid builder lays a stripe pair down the middle of a lane between
# blocks that has none of its own. The strip is fed from the channel, so
# every shape over the strip but its rails and the TopMetal2 straps goes.
set strip_right_dbu [expr {round($strip_right * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $strip_right_dbu} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal2}} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "$removed grid shapes taken off the strip"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
