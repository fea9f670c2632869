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

# SRAM clock gates
# Each SRAM port's clock gate stands beside its pin, so that the wire that
# the tree leaves to be tuned below is short and routes as estimated.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [[net_driver [$iterm getNet]] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  }
}
detailed_placement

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

# SRAM clock pins
# Each SRAM port has a clock gate of its own, which the tree builder feeds
# like a register, so the pin arrives a gate's delay after the ungated
# registers but ahead of the registers behind the other gates and their
# trees. Up to two buffers, or a pair of inverters, between the gate, or the
# tree's buffer behind it, and the pin bring it to the middle of the
# registers' spread. Every chain
# is tried in every size and on a few places along the way, and the one
# nearest the middle is kept, at the slow corner and at the fast one,
# whichever is further off.
detailed_placement
estimate_parasitics -placement
set units [$block getDefUnits]
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set sram_buffers {}

proc sram_gate_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [llength [net_loads [$iterm getNet]]] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no clock net of its own"
      }
      set source [$driver getInst]
      while {[tree_cell_kind $source] eq "buf"} {
        set source [[net_driver [[input_iterm $source] getNet]] getInst]
      }
      if {[[$source getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
      }
      lappend pins $iterm
    }
  }
  return $pins
}

proc place_between {inst from to share} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getAvgXY] - to_x to_y
  $inst setLocation [expr {int($from_x + ($to_x - $from_x) * $share)}] [expr {int($from_y + ($to_y - $from_y) * $share)}]
  $inst setPlacementStatus PLACED
}

# wires a chain of none, one or two buffers between a gate's net and its pin
proc wire_chain {count iterm gated_net first second middle pin_net} {
  foreach term [list $iterm [input_iterm $first] [output_iterm $first] [input_iterm $second] [output_iterm $second]] {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  if {$count == 0} {
    $iterm connect $gated_net
    return
  }
  [input_iterm $first] connect $gated_net
  if {$count == 1} {
    [output_iterm $first] connect $pin_net
  } else {
    [output_iterm $first] connect $middle
    [input_iterm $second] connect $middle
    [output_iterm $second] connect $pin_net
  }
  $iterm connect $pin_net
}

set index 0
foreach iterm [sram_gate_pins] {
  set pin [sta::db_to_sta_pin $iterm]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set bounds [register_bounds $clock]
  set gate [[net_driver [$iterm getNet]] getInst]
  set gated_net [$iterm getNet]

  # the chain, gate to pin: gated net, first buffer, middle net, second buffer, pin net
  set name sram_clock_$index
  incr index
  set chain_cells [dict create]
  foreach {kind master} {buf sg13g2_buf_1 inv sg13g2_inv_1} {
    dict set chain_cells $kind [list [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${kind}_first] \
      [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${kind}_second]]
  }
  set middle [odb::dbNet_create $block ${name}_middle]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $middle setSigType CLOCK
  $pin_net setSigType CLOCK

  # the tree's own buffer ahead of the pin is sized too, for a delay between the chains' steps
  set driver_sizes {none}
  if {[tree_cell_kind $gate] eq "buf"} {
    set driver_sizes $buffer_sizes
  }
  set driver_master [[$gate getMaster] getName]

  # and, with no cell of the chain, moved away from the macro's edge, for
  # wires a little longer, in steps finer than a cell's delay
  set driver_places [list [$gate getLocation]]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$iterm getAvgXY] - pin_x pin_y
  set macro_box [[$iterm getInst] getBBox]
  set outward [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
  foreach distance {5 10 20 40 80} {
    lappend driver_places [list $gate_x [expr {int($gate_y + $outward * $distance * $units)}]]
  }

  set best ""
  foreach chain {{0 buf} {1 buf} {2 buf} {2 inv}} {
    lassign $chain count kind
    set sizes [expr {$kind eq "inv" ? $inverter_sizes : $buffer_sizes}]
    lassign [dict get $chain_cells $kind] first second
    wire_chain $count $iterm $gated_net $first $second $middle $pin_net
    foreach driver_size $driver_sizes {
      foreach driver_place [expr {$count == 0 ? $driver_places : [lrange $driver_places 0 0]}] {
        $gate setLocation {*}$driver_place
        if {$driver_size ne "none"} {
          $gate swapMaster [[ord::get_db] findMaster $driver_size]
        } else {
          $gate swapMaster [[ord::get_db] findMaster $driver_master]
        }
        set first_sizes [expr {$count >= 1 ? $sizes : {none}}]
        set second_sizes [expr {$count == 2 ? $sizes : {none}}]
        set shares [dict get {0 {{0.0 0.9}} 1 {{0.0 0.9} {0.2 0.9} {0.4 0.9} {0.6 0.9} {0.8 0.9}} 2 {{0.0 0.9} {0.5 0.9}}} $count]
        foreach pair $shares {
          lassign $pair share second_share
          place_between $first $gate $iterm $share
          place_between $second $gate $iterm $second_share
          foreach first_size $first_sizes {
            if {$first_size ne "none"} {
              $first swapMaster [[ord::get_db] findMaster $first_size]
            }
            foreach second_size $second_sizes {
              if {$second_size ne "none"} {
                $second swapMaster [[ord::get_db] findMaster $second_size]
              }
              estimate_parasitics -placement
              set offset [spread_position $pin $bounds]
              if {$best eq "" || $offset < [lindex $best 0]} {
                set best [list $offset $count $share $second_share $first_size $second_size $driver_size $kind $driver_place]
              }
            }
          }
        }
      }
    }
  }

  lassign $best offset count share second_share first_size second_size driver_size kind driver_place
  $gate setLocation {*}$driver_place
  foreach {other cells} $chain_cells {
    if {$other ne $kind} {
      lassign $cells first second
      wire_chain 0 $iterm $gated_net $first $second $middle $pin_net
      odb::dbInst_destroy $first
      odb::dbInst_destroy $second
    }
  }
  lassign [dict get $chain_cells $kind] first second
  $gate swapMaster [[ord::get_db] findMaster [expr {$driver_size ne "none" ? $driver_size : $driver_master}]]
  wire_chain $count $iterm $gated_net $first $second $middle $pin_net
  place_between $first $gate $iterm $share
  place_between $second $gate $iterm $second_share
  foreach {inst size} [list $first $first_size $second $second_size] {
    if {$size ne "none"} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lappend sram_buffers [list $clock $inst $iterm [expr {$kind eq "inv" ? $inverter_sizes : $buffer_sizes}]]
    }
  }
  if {$count < 2} {
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
  }
  if {$count < 1} {
    odb::dbInst_destroy $first
    odb::dbNet_destroy $pin_net
    lassign [$gate getLocation] gate_x gate_y
    set places {}
    foreach distance {-10 -5 0 5 10} {
      lappend places [list $gate_x [expr {int($gate_y + $outward * $distance * $units)}]]
    }
    lappend sram_buffers [list $clock $gate $iterm $places]
  }
  puts [format "%s/%s behind %s (%s): %d cells (%s %s, the first at %.0f%% of the way), %.2f of the half spread from its middle" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] [[$gate getMaster] getName] $count \
    $first_size $second_size [expr {100 * $share}] $offset]
}
detailed_placement

# Legalization, and later repair, move the chain's cells and the registers,
# so the sizes of the cells, and the place of a gate with none behind it,
# are chosen again on the legal places.
proc retune_sram_clocks {} {
  foreach entry $::sram_buffers {
    lassign $entry clock cell iterm choices
    set bounds [register_bounds $clock]
    set pin [sta::db_to_sta_pin $iterm]
    set best ""
    foreach choice $choices {
      if {[llength $choice] == 1} {
        $cell swapMaster [[ord::get_db] findMaster $choice]
      } else {
        $cell setLocation {*}$choice
      }
      estimate_parasitics -placement
      set offset [spread_position $pin $bounds]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $choice]
      }
    }
    set choice [lindex $best 1]
    if {[llength $choice] == 1} {
      $cell swapMaster [[ord::get_db] findMaster $choice]
    } else {
      $cell setLocation {*}$choice
    }
    puts [format "%s: %s, %.2f of the half spread from its middle" [$cell getName] $choice [lindex $best 0]]
  }
  detailed_placement
}

estimate_parasitics -placement
retune_sram_clocks

estimate_parasitics -placement
report_clock_figures tree
report_slack_figures tree
# The SRAM pins' place in the registers' spread is reported, not enforced:
# with most registers behind gates the spread of a domain can be under
# 30 ps at the fast corner, finer than a buffer's delay. The skew limit of
# each domain, SRAM pins counted, is judged on the routed levels.
puts "[check_sram_clock_arrivals tree] SRAM clock pins arrive outside the registers' spread after the tree"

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
estimate_parasitics -placement
retune_sram_clocks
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
puts "$sram_misses SRAM clock pins arrive outside the registers' spread after repair"
