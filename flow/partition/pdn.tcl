source flow/partition/design.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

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

# cell rails and the partition's supply pins
# The TopMetal1 stripes are the supply pins, and the top's TopMetal2 straps
# land on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supplies
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, and VDD!
# only covers the 47 um next to the signal pins, so the Metal5 straps are dense
# enough to cross every pin several times.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
