# read return stages
# Each stage of the read return bus is held in the east column beside the
# read data pins of its partition, so that only the ORed bus runs along the
# strip. The stages are taken out of the unit that the cone search gave
# them, which is reg_port, since the bus ends there.
set return_margin [expr {round(10.0 * $dbu)}]
foreach index {0 1 2 3} {
  set partition [$block findInst u_partition$index]
  set pin_ys {}
  foreach iterm [$partition getITerms] {
    if {[string match {cfg_rdata*} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend pin_ys $y
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_read_return$index?*" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set bottom [expr {[tcl::mathfunc::min {*}$pin_ys] - $return_margin}]
  set top [expr {[tcl::mathfunc::max {*}$pin_ys] + $return_margin}]
  set region [odb::dbRegion_create $block strip_return$index]
  odb::dbBox_create $region $region_right $bottom $strip_right $top
  set group [odb::dbGroup_create $region strip_return$index]
  foreach inst $members {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  puts [format "return stage %d: %d cells, y %.1f to %.1f um" $index [llength $members] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}
