source flow/partition/design.tcl
source flow/partition/clock_tree.tcl
source flow/common/reset_tree.tcl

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
# The tree builder would balance the macros apart from the registers, so
# their clock pins leave the tree while it is built and join the register
# tree afterwards.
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

# The port budgets count from the mean arrival at the registers, which now
# exists, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $func_sdc

# reset and test trees
# The tree builder moves clock gates toward their registers, away from the
# scan enable buffers that placement gave them, so the trees are built
# again on the sinks' final places. They are built before the SRAM clock
# buffers, which are sized on the final placement.
build_trees $build_dir/reset_trees.txt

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

# SRAM clock pins on leaf buffers of their own
# The builder fills register leaves to the fanout limit, and the nets left
# with room can sit high in the tree where they drive clock gates, which put
# three pins 0.6 ns ahead of the registers. Each pin gets a copy of a
# register leaf's buffer on the same parent net, beside it, so it arrives
# with that leaf. The leaves whose latency lies within a quarter of the
# registers' spread of their mean and whose parent has room for one more
# load are tried, the nearest first.
detailed_placement
estimate_parasitics -placement
set units [$block getDefUnits]
set sram_buffers {}

# A long wire to the pin makes it late and a small buffer makes it early,
# so each of the nearest leaves is tried with the buffer beside it and
# partway toward the pin, in every size, and the choice that brings the pin
# nearest the registers' mean is kept. The offset counts in shares of the
# registers' spread, at the slow corner and at the fast one, whichever is
# larger. A buffer beside the nearest leaf with room, 520 um from its pin,
# left one write clock 29 ps after the latest register at the fast corner.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set buffer_shares {0.0 0.25 0.5 0.75}
set leaves_tried 8
foreach port {cclk pclk} {
  set arrivals [register_arrivals $port max]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set window [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) / 4.0}]
  set figures [register_figures $port]

  lassign [clock_tree_nets $port] trunk leaves
  set candidates {}
  foreach net $leaves {
    set latencies {}
    foreach load [net_loads $net] {
      if {![dict exists $arrivals $load]} {
        set latencies {}
        break
      }
      lappend latencies [dict get $arrivals $load]
    }
    if {[llength $latencies] == 0} {
      continue
    }
    set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {abs($latency - $mean) <= $window} {
      lappend candidates [list $net $latency]
    }
  }
  puts [format "%s: %d register leaves within %.3f ns of the mean arrival %.3f ns" $port \
    [llength $candidates] $window $mean]

  set index 0
  foreach entry $sram_clock_pins {
    lassign $entry pin_port iterm
    if {$pin_port ne $port} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set near {}
    foreach candidate $candidates {
      lassign $candidate net latency
      set driver [[net_driver $net] getInst]
      set parent NULL
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set parent [$input getNet]
        }
      }
      if {$parent eq "NULL" || [llength [net_loads $parent]] >= 8} {
        continue
      }
      lassign [$driver getLocation] x y
      lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $driver $parent $latency]
    }
    if {[llength $near] == 0} {
      error "no register leaf of $port near its mean latency for [[$iterm getInst] getName]"
    }

    # the buffer and its net get different names, since a netlist reader refuses a cell and a wire of one name
    set name sram_clock_${port}_$index
    incr index
    set buffer [odb::dbInst_create $block [[lindex $near 0 2] getMaster] ${name}_buffer]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [output_iterm $buffer] connect $leaf
    $iterm connect $leaf
    set pin [sta::db_to_sta_pin $iterm]
    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$leaves_tried - 1}]] {
      lassign $candidate distance net driver parent latency
      set input [input_iterm $buffer]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $parent
      lassign [$driver getLocation] leaf_x leaf_y
      foreach share $buffer_shares {
        set x [expr {int($leaf_x + ($pin_x - $leaf_x) * $share)}]
        set y [expr {int($leaf_y + ($pin_y - $leaf_y) * $share)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        foreach size $buffer_sizes {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          set offset [mean_offset $pin $figures]
          if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $size $share $x $y $candidate]
          }
        }
      }
    }
    lassign $best offset size share x y candidate
    lassign $candidate distance net driver parent latency
    [input_iterm $buffer] disconnect
    [input_iterm $buffer] connect $parent
    $buffer swapMaster [[ord::get_db] findMaster $size]
    $buffer setLocation $x $y
    lappend sram_buffers [list $port $buffer $iterm]
    puts [format "%s/%s on %s, %s at %.0f%% of the way from %s on %s (leaf at %.3f ns), %.1f um away, %.2f of the registers' spread from their mean" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $size [expr {100 * $share}] [$driver getName] \
      [$parent getName] $latency [expr {double($distance) / $units}] $offset]
  }
}
detailed_placement

# Legalization can move a buffer that stood partway toward its pin, so the
# size is chosen again on the legal places.
estimate_parasitics -placement
foreach port {cclk pclk} {
  set figures [register_figures $port]
  foreach entry $sram_buffers {
    lassign $entry buffer_port buffer iterm
    if {$buffer_port ne $port} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set best ""
    foreach size $buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set offset [mean_offset $pin $figures]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $size]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "%s: %s on its legal place, %.2f of the registers' spread from their mean" \
      [$buffer getName] [lindex $best 1] [lindex $best 0]]
  }
}

estimate_parasitics -placement
report_clock_figures tree
report_slack_figures tree
if {[check_sram_clock_arrivals tree] > 0} {
  error "SRAM clock pins arrive outside the registers' spread after the tree"
}

# port buffers
# Setup repair takes out buffers that it finds of no use, a port buffer
# among them, which would leave the port on logic. They are held from here on.
set held_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {cclk pclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [tree_cell_kind [[lindex $iterms 0] getInst]] ne ""} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr held_port_buffers
  }
}
puts "$held_port_buffers port buffers held"

# repair
# Hold is padded to 0.1 ns, because the SRAMs' hold times rise with the slew
# at their inputs, which routing changes.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Repair must have left the reset and test trees as they were built.
if {[check_trees repaired] > 0} {
  error "a reset or test tree lost its balance or the fanout limit in repair"
}

estimate_parasitics -placement
report_clock_figures repaired
report_slack_figures repaired
set sram_misses [check_sram_clock_arrivals repaired]
report_clock_skew -digits 3 > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
report_cts -out_file $build_dir/cts.rpt

write_db $build_dir/cts.odb
if {$sram_misses > 0} {
  error "SRAM clock pins arrive outside the registers' spread after repair"
}
