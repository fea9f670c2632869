source flow/partition/design.tcl
source flow/partition/clock_tree.tcl

read_db $build_dir/placed.odb
source flow/partition/corners.tcl
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# port buffers
# Sign-off wants a buffer between every switching port and the logic. The
# inputs are buffered where none stands yet. The outputs are buffered only
# while some lacks one, since a second call would stack more buffers on all.
buffer_ports -inputs
set bare_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1 || $driver eq "NULL"
      || [tree_cell_kind [$driver getInst]] ne "buf"} {
    incr bare_outputs
  }
}
if {$bare_outputs > 0} {
  puts "$bare_outputs output ports without a buffer of their own"
  buffer_ports -outputs
}
detailed_placement

# SRAM clock pins
# The tree builder would give the macros leaf buffers of their own, balanced
# apart from the registers, so their clock pins leave the tree while it is
# built and join a register leaf net afterwards.
set sram_clock_pins {}
foreach port {cclk pclk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clock_pins [list $port $iterm]
    }
  }
}
foreach entry $sram_clock_pins {
  lassign $entry port iterm
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] leaves $port for the tree build"
  $iterm disconnect
}

# clock trees
# IHP's Liberty limits every fanout to 8, clock nets included, so sink
# clusters hold at most 8. Trunk buffers stand up to 400 um apart, which
# gave 0.5 ns less insertion and less skew than 150 or 200 um. The skew
# bound keeps the builder from spending skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.3 -apply_ndr none

# SRAM clock pins onto the register leaf that passes nearest
# A leaf with room for one more load is taken, and distance counts to its
# nearest pin, since the new branch starts there.
foreach entry $sram_clock_pins {
  lassign $entry port iterm
  lassign [clock_tree_nets $port] trunk leaves
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if {[llength [net_loads $net]] >= 8} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no leaf net of $port with room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its nearest pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
}

# trunk rule
# Every net of the tree that drives only tree buffers gets double width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach port {cclk pclk} {
  lassign [clock_tree_nets $port] trunk leaves
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "$port: [llength $trunk] trunk nets with the double rule, [llength $leaves] leaf nets"
}

# The port budgets count from the mean arrival at the registers, which now
# exists, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_figures tree
report_slack_figures tree

# repair
# Hold is padded to 0.1 ns, because the SRAMs' hold times rise with the slew
# at their inputs, which routing changes.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# scan enable tree
# Repair buffers scan_en into a tree, which must keep the fanout limit too.
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_depth 0
set scan_fanout 0
while {[llength $scan_nets] > 0} {
  set next {}
  foreach net $scan_nets {
    set scan_fanout [expr {max($scan_fanout, [llength [net_loads $net]])}]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[tree_cell_kind $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set scan_nets $next
  incr scan_depth
}
puts "scan_en: tree of $scan_depth levels, largest fanout $scan_fanout"
if {$scan_fanout > 8} {
  error "scan_en drives $scan_fanout loads on one net"
}

estimate_parasitics -placement
report_clock_figures repaired
report_slack_figures repaired
report_clock_skew -digits 3 > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
report_cts -out_file $build_dir/cts.rpt

write_db $build_dir/cts.odb
