set level $::env(RESET_LEVEL)
set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)
set stage_limit $::env(RESET_STAGE_LIMIT)
set slack_limit [expr {[info exists ::env(RESET_SLACK_LIMIT)] ? $::env(RESET_SLACK_LIMIT) : 0.0}]

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set designs {partition scaler_partition top shelduck_scl}
if {![dict exists $designs $level]} {
  error "unknown level $level, expected partition or top"
}
set design [dict get $designs $level]

# one corner a session, the SRAMs' -55 C view standing in at the fast corner
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner, expected slow or fast"
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
if {$level eq "top"} {
  read_liberty $::env(RESET_VIEW_DIR)/scaler_partition_$corner.lib
}
read_db $::env(RESET_DB)

set ::clock_tree_built 1
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
read_sdc $constraints_dir/$design.$mode.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing

source flow/common/reset_tree.tcl
set block [ord::get_db_block]

proc sta_pin {object} {
  if {[is_port $object]} {
    return [get_ports [$object getName]]
  }
  return [sta::db_to_sta_pin $object]
}

proc latest {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) != Inf} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

proc defined {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e10}]
}

# reset port that reaches a net through trees and a few gates, the test
# ports aside
proc upstream_port {net depth} {
  global tree_ports
  set driver [tree_driver [tree_root $net]]
  if {$driver eq "NULL"} {
    return ""
  }
  if {[is_port $driver]} {
    return [expr {[$driver getName] in $tree_ports ? "" : $driver}]
  }
  set inst [$driver getInst]
  if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} {
    return ""
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set port [upstream_port [$input getNet] [expr {$depth - 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# The release starts at the register that the root's driver passes in
# this mode, and at the reset port in shift mode, where test_mode hands
# the resets to the ports, through the stop gate for the pixel resets.
proc release_source {root} {
  global mode tree_ports
  set driver [tree_driver $root]
  if {[is_port $driver]} {
    return $driver
  }
  set registers {}
  set ports {}
  foreach input [[$driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set source [tree_driver [tree_root [$input getNet]]]
    if {$source eq "NULL"} {
      continue
    }
    if {[is_port $source]} {
      if {[$source getName] ni $tree_ports} {
        lappend ports $source
      }
    } elseif {[[$source getInst] findITerm CLK] ne "NULL"} {
      lappend registers $source
    } else {
      set port [upstream_port [tree_root [$input getNet]] 4]
      if {$port ne ""} {
        lappend ports $port
      }
    }
  }
  if {$mode eq "shift" && [llength $ports] > 0} {
    return [lindex $ports 0]
  }
  if {[llength $registers] > 0} {
    return [lindex $registers 0]
  }
  if {[llength $ports] > 0} {
    return [lindex $ports 0]
  }
  return [output_iterm [$driver getInst]]
}

proc range_text {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# registers that release others, which leave reset one edge earlier
set sources [dict create]
set roots [tree_roots]
foreach entry $roots {
  lassign $entry kind root
  if {$kind eq "reset"} {
    set source [release_source $root]
    if {![is_port $source]} {
      dict set sources [[$source getInst] getName] 1
    }
  }
}

set failures 0
set test_trees {}
set domains [dict create]
foreach entry $roots {
  lassign $entry kind root
  set label [tree_label $root]
  lassign [tree_walk $root] sinks cells nets
  set depths [lmap sink $sinks {lindex $sink 1}]
  set deepest [tcl::mathfunc::max {*}$depths]
  set fanout [tcl::mathfunc::max {*}[lmap net $nets {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
  }]]
  set stage_verdict within
  if {$deepest > $stage_limit} {
    set stage_verdict OVER
    incr failures
  }
  set shape [format "%d sinks, %d to %d stages (limit %d, %s), %d cells, largest fanout %d" \
    [llength $sinks] [tcl::mathfunc::min {*}$depths] $deepest $stage_limit $stage_verdict [llength $cells] $fanout]
  if {$kind eq "test"} {
    lappend test_trees [list $label $root $sinks $shape]
    continue
  }

  set source [release_source $root]
  set start [latest [sta_pin $source]]
  set source_name [object_name $source]
  set arrivals {}
  set insertions {}
  set recoveries {}
  set removals {}
  set slews {}
  set unchecked_recovery 0
  set unchecked_removal 0
  foreach sink $sinks {
    set object [lindex $sink 0]
    if {[is_port $object] || [[$object getMTerm] getName] ne $reset_pin} {
      continue
    }
    set pin [sta_pin $object]
    set arrival [get_property $pin arrival_max_rise]
    if {[defined $arrival]} {
      lappend arrivals $arrival
      if {$start ne ""} {
        lappend insertions [expr {$arrival - $start}]
      }
    }
    set recovery [get_property $pin slack_max]
    set removal [get_property $pin slack_min]
    if {[defined $recovery]} {
      lappend recoveries $recovery
    } else {
      incr unchecked_recovery
    }
    if {[defined $removal]} {
      lappend removals $removal
    } else {
      incr unchecked_removal
    }
    lappend slews [get_property $pin slew_max]

    # unit registers of each domain, for the spread of the release
    set inst [$object getInst]
    if {$mode eq "func" && ![is_port $source] && ![dict exists $sources [$inst getName]] && [defined $arrival]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        foreach clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
          dict lappend domains [get_name $clock] $arrival
        }
      }
    }
  }

  set worst_recovery [expr {[llength $recoveries] ? [tcl::mathfunc::min {*}$recoveries] : ""}]
  set worst_removal [expr {[llength $removals] ? [tcl::mathfunc::min {*}$removals] : ""}]
  set verdict met
  if {$unchecked_recovery > 0 || ($worst_recovery ne "" && $worst_recovery < $slack_limit)
      || ($worst_removal ne "" && $worst_removal < $slack_limit)} {
    set verdict MISSED
    incr failures
  }
  set spread [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] : 0.0}]
  puts "reset $label $mode $corner: $shape"
  puts [format "  from %s: insertion %s, release at %s, spread %.3f ns, largest slew %.3f ns" $source_name \
    [range_text $insertions] [range_text $arrivals] $spread \
    [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}]]
  puts [format "  recovery %s, removal %s, unchecked %d and %d, limit %.3f ns %s" \
    [expr {$worst_recovery eq "" ? "none" : [format "%.3f ns" $worst_recovery]}] \
    [expr {$worst_removal eq "" ? "none" : [format "%.3f ns" $worst_removal]}] \
    $unchecked_recovery $unchecked_removal $slack_limit $verdict]
}

if {$mode eq "func"} {
  foreach clock [lsort [dict keys $domains]] {
    set arrivals [dict get $domains $clock]
    puts [format "domain %s %s %s: %d unit registers released at %s, spread %.3f ns" $clock $mode $corner \
      [llength $arrivals] [range_text $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

# The test ports are held by case analysis in both modes, so they are
# freed here and timed from a zero input delay to find their insertion.
foreach entry $test_trees {
  lassign $entry label root sinks shape
  set port [get_ports [[tree_driver $root] getName]]
  unset_case_analysis $port
  set_input_delay 0.0 -clock [lindex [all_clocks] 0] $port
}
foreach entry $test_trees {
  lassign $entry label root sinks shape
  set insertions {}
  set slews {}
  foreach sink $sinks {
    set time [latest [sta_pin [lindex $sink 0]]]
    if {$time ne ""} {
      lappend insertions $time
    }
    if {![is_port [lindex $sink 0]]} {
      lappend slews [get_property [sta_pin [lindex $sink 0]] slew_max]
    }
  }
  puts "test $label $mode $corner: $shape"
  puts [format "  from the port: insertion %s, spread %.3f ns, largest slew %.3f ns, held constant in both modes" \
    [range_text $insertions] \
    [expr {[llength $insertions] ? [tcl::mathfunc::max {*}$insertions] - [tcl::mathfunc::min {*}$insertions] : 0.0}] \
    [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}]]
}

if {[llength $roots] == 0} {
  puts "reset trees $level $mode $corner: no reset tree found"
  incr failures
}
if {$failures > 0} {
  puts "reset trees $level $mode $corner: FAIL, $failures misses"
  exit 1
}
puts "reset trees $level $mode $corner: PASS"
