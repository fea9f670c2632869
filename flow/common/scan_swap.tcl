set block [ord::get_db_block]

proc library_pins {lib_cell} {
  set names {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] ne "internal"} {
      lappend names [get_name $pin]
    }
  }
  return [lsort $names]
}

# scan twins from the library
set scan_cells {}
foreach lib_cell [get_lib_cells */*] {
  set pins [library_pins $lib_cell]
  if {"SCD" in $pins && "SCE" in $pins && ![get_property $lib_cell is_clock_gate]} {
    lappend scan_cells $lib_cell
  }
}

set scan_twin [dict create]
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {$lib_cell eq "" || ![get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
    continue
  }
  set pins [library_pins $lib_cell]
  if {"CLK" ni $pins || "SCE" in $pins} {
    continue
  }
  set drive [lindex [split $master_name _] end]
  set best ""
  foreach candidate $scan_cells {
    set rest [lsearch -all -inline -not -regexp [library_pins $candidate] {^SC[DE]$}]
    if {$rest ne $pins} {
      continue
    }
    set name [get_name $candidate]
    set same_drive [expr {[lindex [split $name _] end] eq $drive}]
    set area [get_property $candidate area]
    if {$best eq "" || $same_drive > [lindex $best 1] || ($same_drive == [lindex $best 1] && $area < [lindex $best 2])} {
      set best [list $name $same_drive $area]
    }
  }
  if {$best eq ""} {
    error "no scan twin for $master_name in the library"
  }
  dict set scan_twin $master_name [lindex $best 0]
  puts "scan twin of $master_name is [lindex $best 0]"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set db [ord::get_db]

# swap each flop in place
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops take their scan twins, SCE on scan_en"
