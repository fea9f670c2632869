# Every macro output is captured by a flop in a strip along the pin edge,
# just outside the halo, because the slow read leaves little of the period
# for a long wire.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_height [expr {8 * $row_height}]

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# Flops whose D is reached from a macro output through at most three gates,
# which covers the enable multiplexer that synthesis builds ahead of a flop,
# go into the strip together with those gates.
proc capture_cells {macro} {
  set flops {}
  set gates {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth <= 3 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_flop $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
          continue
        }
        lappend gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next_nets]
  }

  set kept [lsort -unique $flops]
  set gates [lsort -unique $gates]
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $gates {
      if {$gate in $kept} {
        continue
      }
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load getInst] in $kept && ![$load isOutputSignal]} {
            lappend kept $gate
            set changed 1
            break
          }
        }
      }
    }
  }
  return [list [lsort -unique $flops] $kept]
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  lassign [capture_cells $macro] flops cells
  set box [$macro getBBox]
  set gap [expr {int($macro_halo * $dbu)}]
  set height [expr {int($strip_height * $dbu)}]
  if {[$macro getOrient] eq "R0"} {
    set top [expr {[$box yMin] - $gap}]
    set bottom [expr {$top - $height}]
  } else {
    set bottom [expr {[$box yMax] + $gap}]
    set top [expr {$bottom + $height}]
  }
  set name "capture_[string map {. _} [$macro getName]]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "[llength $flops] capture flops of [$macro getName] and [expr {[llength $cells] - [llength $flops]}] gates ahead of them in a strip of [format %.1f $strip_height] um"
}
