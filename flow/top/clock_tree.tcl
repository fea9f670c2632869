proc tree_cell_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] - kind]} {
    return $kind
  }
  return ""
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of the buffered tree below a clock port, as {trunk leaf}: trunk nets
# drive tree cells alone, leaf nets reach registers, clock gates or
# partition pins. Trees behind the clock gates are followed too.
proc clock_tree_nets {port} {
  set trunk {}
  set leaf {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set follow [expr {[tree_cell_kind $inst] ne "" || [string match *lgcp* [[$inst getMaster] getName]]}]
        if {[tree_cell_kind $inst] eq ""} {
          incr sinks
        }
        if {!$follow} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$sinks == 0} {
        lappend trunk $net
      } else {
        lappend leaf $net
      }
    }
    set nets $next
  }
  return [list $trunk $leaf]
}

# The partition's own clock latency at one of its clock pins, as its view
# gives it (min_clock_tree_path or max_clock_tree_path, rising edge), at the
# slew that the pin sees.
proc view_latency {lib_file pin_name slew side} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set arc [string first "timing_type : ${side}_clock_tree_path;" $text $start]
  if {$arc < 0} {
    error "$lib_file gives no clock tree latency at $pin_name"
  }
  if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text - template values]} {
    error "$lib_file: no rising latency at $pin_name"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text - index]} {
    error "$lib_file: no template $template"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# rising clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin_name clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin_name
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at $pin_name, $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_clock_arrival_at {iterms clock corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival [iterm_name $iterm] $clock $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc report_slack_figures {stage clocks} {
  foreach clock $clocks {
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

# earliest early and latest late arrival over the sinks of each clock, the
# partitions' own latency included as their views give it
proc report_top_clock_figures {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      with_output_to_variable text {
        report_clock_latency -clock $name -scenes $corner -include_internal_latency -digits 3
      }
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text - early late]} {
        puts "$stage $name $corner: no latency"
        continue
      }
      puts [format "%s %s %s: insertion %.3f to %.3f ns, skew %.3f ns" $stage $name $corner \
        $early $late [expr {$late - $early}]]
    }
  }
}
