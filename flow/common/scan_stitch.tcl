set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      set clock_input ""
      foreach input $inputs {
        if {[[$input getMTerm] getName] eq "CLK"} {
          set clock_input $input
        }
      }
      if {$clock_input eq "" && [llength $inputs] == 1} {
        set clock_input [lindex $inputs 0]
      }
      if {$clock_input eq ""} {
        error "clock net [$net getName] is driven by [$driver getName], which is no buffer or clock gate"
      }
      set root [clock_root [$clock_input getNet]]
    }
  }
  if {$root eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set clock_root_of($net) $root
  return $root
}

proc is_first_stage {name} {
  return [regexp {(^|[./])stage1([\[$]|$)} [string map {\\ {}} $name]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# boustrophedon through columns of the given width, west to east or back
proc snake {flops column eastward} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set index [expr {$x / $column}]
    if {!$eastward} {
      set index [expr {-$index}]
    }
    set y_key [expr {$index % 2 == 0 ? $y : -$y}]
    lappend keyed [list $index $y_key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}

set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}

# chains per domain
# Each domain gets the chains that its size needs, and the spare chains go
# where they shorten the longest chain most.
set chains_of [dict create]
set used 0
dict for {root flops} $domains {
  set need [expr {max(1, int(ceil([llength $flops] / double($scan_max_length))))}]
  dict set chains_of $root $need
  incr used $need
}
if {$used > $chain_count} {
  error "$flop_count flops need $used chains of at most $scan_max_length, and there are $chain_count"
}
# a level may fix the split, so that its integrator can time each scan port by its chain's clock
if {[info exists scan_chains_per_domain]} {
  set chains_of [dict create]
  dict for {root flops} $domains {
    if {![dict exists $scan_chains_per_domain $root]} {
      error "domain $root has no chains in scan_chains_per_domain"
    }
    set count [dict get $scan_chains_per_domain $root]
    if {[llength $flops] > $count * $scan_max_length} {
      error "domain $root has [llength $flops] flops, more than $count chains of $scan_max_length"
    }
    dict set chains_of $root $count
  }
  set used $chain_count
}
while {$used < $chain_count} {
  set longest ""
  dict for {root flops} $domains {
    set length [expr {[llength $flops] / double([dict get $chains_of $root])}]
    if {$longest eq "" || $length > [lindex $longest 1]} {
      set longest [list $root $length]
    }
  }
  dict incr chains_of [lindex $longest 0]
  incr used
}

# chains by location
# A domain is cut into bands from north to south, one a chain. A chain runs
# east through the south half of its band and back west through the north
# half, so both its ends lie on the west side, near the scan ports.
set column [expr {int($scan_column_width * $dbu)}]
set chains {}
foreach root [lsort [dict keys $domains]] {
  set flops [dict get $domains $root]
  set keyed [lmap flop $flops {list [lindex [center $flop] 1] $flop}]
  set by_y [lmap entry [lsort -integer -index 0 -decreasing $keyed] {lindex $entry 1}]
  set count [dict get $chains_of $root]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $by_y] / $count}]
    set last [expr {($band + 1) * [llength $by_y] / $count - 1}]
    set members [lrange $by_y $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lrange $members 0 [expr {$half - 1}]]
    set south [lrange $members $half end]
    set order [concat [snake $south $column 1] [snake $north $column 0]]
    # A chain never ends on a synchronizer's first stage, whose capture
    # the crossing checks would see at the scan output.
    set tail [expr {[llength $order] - 1}]
    if {[is_first_stage [[lindex $order $tail] getName]]} {
      set swap $tail
      while {$swap >= 0 && [is_first_stage [[lindex $order $swap] getName]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "a chain of $root holds only synchronizer first stages"
      }
      set moved [lindex $order $swap]
      set order [concat [lreplace $order $swap $swap] [list $moved]]
    }
    lappend chains [list $root $order]
  }
}

# old drivers of the scan outputs
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# stitch
set chain_file [open $scan_chain_file w]
puts $chain_file "# chain index clock scan_in scan_out length, then its flops in shift order from scan_in,"
puts $chain_file "# named as in the netlist, without escapes"
set index 0
foreach chain $chains {
  lassign $chain root order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $flop]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  $scan_out connect $previous
  puts $chain_file "chain $index $root scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach flop $order {
    puts $chain_file [string map {\\ {}} [$flop getName]]
  }
  puts [format "scan chain %d: %s, %d flops" $index $root [llength $order]]
  incr index
}
close $chain_file
puts "scan stitch: $flop_count flops in $index chains, list in $scan_chain_file"
