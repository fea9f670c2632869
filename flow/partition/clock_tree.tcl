proc tree_cell_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] - kind]} {
    return $kind
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
}

# Nets of the buffered tree below a clock port, as {trunk leaf}: leaf nets
# reach registers, macros or clock gates with the port's polarity, and trunk
# nets drive tree cells alone. Trees behind the clock gates are left out.
proc clock_tree_nets {port} {
  set trunk {}
  set leaf {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      set sinks 0
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set kind [tree_cell_kind $inst]
        if {$kind eq ""} {
          incr sinks
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
          }
        }
      }
      if {$sinks == 0} {
        lappend trunk $net
      } elseif {!$inverted} {
        lappend leaf $net
      } else {
        error "[$net getName] reaches sinks of $port inverted"
      }
    }
    set nets $next
  }
  return [list $trunk $leaf]
}

# earliest and latest arrival at the clock's sinks, from the timer's report
proc clock_latency_range {clock corner} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner $corner -digits 3
  }
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text - early late]} {
    error "no latency of $clock at $corner in:\n$text"
  }
  return [list $early $late]
}

proc report_clock_figures {stage} {
  foreach clock {cclk pclk} {
    foreach corner {slow fast} {
      lassign [clock_latency_range $clock $corner] early late
      puts [format "%s %s %s: insertion %.3f to %.3f ns, skew %.3f ns" $stage $clock $corner \
        $early $late [expr {$late - $early}]]
    }
  }
}

proc report_slack_figures {stage} {
  foreach clock {cclk pclk} {
    foreach corner {slow fast} {
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
          -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
          puts "$stage $clock $corner $check: no path"
          continue
        }
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
          -sort_by_slack -group_path_count 100000 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns" $stage $clock $corner $check $worst $total]
      }
    }
  }
}

# Rising arrival at a pin, max for the late one and min for the early one.
# With both corners loaded the timer gives the extremes over them, so max
# is the slow corner's late arrival and min the fast corner's early one.
proc clock_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc is_sram_pin {pin} {
  return [expr {[get_property [get_property $pin instance] ref_name] in $::sram_masters}]
}

# arrivals at the register clock pins of a clock, SRAMs left out, as a dict
# by the database's pin
proc register_arrivals {clock side} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_sram_pin $pin] || $clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
      continue
    }
    dict set arrivals [sta::sta_to_db_pin $pin] [clock_arrival $pin $side]
  }
  return $arrivals
}

proc sram_clock_pins {clock} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Every SRAM clock pin must arrive within the spread of its clock's
# registers, late at the slow corner and early at the fast one. Returns the
# number of misses.
proc check_sram_clock_arrivals {stage} {
  set misses 0
  foreach clock {cclk pclk} {
    foreach {side corner} {max slow min fast} {
      set arrivals [dict values [register_arrivals $clock $side]]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "%s %s %s registers: arrival %.3f to %.3f ns, mean %.3f ns" $stage $clock $corner \
        $earliest $latest $mean]
      foreach pin [sram_clock_pins $clock] {
        set arrival [clock_arrival $pin $side]
        set verdict within
        if {$arrival < $earliest || $arrival > $latest} {
          set verdict OUTSIDE
          incr misses
        }
        puts [format "%s %s %s %s: arrival %.3f ns, %+.3f ns from the mean, %s the registers' spread" \
          $stage $clock $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}] $verdict]
      }
    }
  }
  return $misses
}

# earliest and latest register arrival of a clock, late at the slow corner
# and early at the fast one
proc register_bounds {clock} {
  set bounds {}
  foreach side {max min} {
    set values [dict values [register_arrivals $clock $side]]
    lappend bounds $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return $bounds
}

# place of a pin's arrival in the registers' spread, 0 at its middle and 1
# at its ends, the larger of the two corners
proc spread_position {pin bounds} {
  set position 0.0
  foreach {side earliest latest} $bounds {
    set middle [expr {($earliest + $latest) / 2.0}]
    set half [expr {max(($latest - $earliest) / 2.0, 1e-3)}]
    set position [expr {max($position, abs([clock_arrival $pin $side] - $middle) / $half)}]
  }
  return $position
}
