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
