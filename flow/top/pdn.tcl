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
# The TopMetal1 stripes keep the partitions' 5 um every 100 um, so no rail
# runs more than 50 um to a stripe of its net. They stop short of the
# partitions, whose abstracts block every layer below TopMetal2.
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
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] / double($dbu) < $partition_left} {
    set strip_right [expr {max($strip_right, [$box xMax] / double($dbu))}]
  } else {
    set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
    set east_right [expr {max($east_right, [$box xMax] / double($dbu))}]
  }
}
set stripe_width 5.0
set stripe_pitch 100.0
set stripe_offset 20.0
set stripe_count [expr {int(($partition_left - $core_left - $stripe_offset - $stripe_width) / ($stripe_pitch / 2)) + 1}]
puts [format "strip to %.2f um, partitions from %.2f um, %d TopMetal1 stripes" $strip_right $partition_left $stripe_count]

# The die's TopMetal2 straps are the top's supply pins. At 10 um every
# 100 um they cross each partition's stripes about a dozen times. Their
# offset keeps every strap clear of the ends of the partitions' stripes,
# where a partial overlap leaves no room for a via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -spacing [expr {$stripe_pitch / 2 - $stripe_width}] -offset $stripe_offset -number_of_straps $stripe_count
# One VDD and one VSS stripe over the east column join its rails to the
# TopMetal2 straps.
set column_stripe 4.0
set column_spacing [expr {$east_right - $east_left - 2 * $column_stripe - 3.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $column_stripe -pitch $stripe_pitch -spacing $column_spacing \
  -offset [expr {$east_left + 1.5 - $core_left}] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 40.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 supply pins
define_pdn_grid -macro -name partition -cells $partition_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
