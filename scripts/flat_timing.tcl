set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slack_limit [expr {[info exists ::env(FLAT_SLACK_LIMIT)] ? $::env(FLAT_SLACK_LIMIT) : 0.0}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner, expected slow or fast"
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner

# both levels as one netlist, the partition's gates in every copy
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier shelduck_scl

read_spef $top_spef
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
foreach copy $copies {
  if {[llength [get_cells $copy]] != 1} {
    error "no partition copy $copy in the linked netlist"
  }
}
foreach copy $copies {
  read_spef -path $copy $partition_spef
}

# The constraints add the partitions' own crossing bounds when flat_timing
# is set, and take the port budgets from the mean arrival of the tree.
set flat_timing 1
set ::clock_tree_built 1
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
read_sdc $constraints_dir/shelduck_scl.$mode.sdc
set_propagated_clock [all_clocks]

# worst slack of each path group, and the total of the failing ends
set misses 0
set worst [dict create]
set total [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set role [$end check_role]
    if {$role ni {recovery removal}} {
      set role [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set group [$end path_group_name]
    set slack [get_property $end slack]
    set key [list $role $group]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict set total $key 0.0
  }
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $slack_limit] {
    set role [$end check_role]
    if {$role ni {recovery removal}} {
      set role [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set key [list $role [$end path_group_name]]
    set slack [get_property $end slack]
    dict set total $key [expr {[dict get $total $key] + min(0.0, $slack)}]
  }
}

foreach role {setup hold recovery removal} {
  set found 0
  foreach key [lsort [dict keys $worst]] {
    lassign $key kind group
    if {$kind ne $role} {
      continue
    }
    set found 1
    set slack [dict get $worst $key]
    set verdict [expr {$slack >= $slack_limit ? "met" : "MISSED"}]
    if {$slack < $slack_limit} {
      incr misses
    }
    puts [format "flat %s %s %-9s %-14s WNS %7.3f ns TNS %8.3f ns limit %.3f ns %s" $mode $corner $role \
      $group $slack [dict get $total $key] $slack_limit $verdict]
  }
  if {!$found} {
    puts "flat $mode $corner $role: no checks"
  }
}

if {[info exists ::env(FLAT_REPORT)]} {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $::env(FLAT_REPORT)
}

# every endpoint must be constrained, or a miss can hide there
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints
}
set open_ends [regexp -all -line {^\s+\S+$} $unconstrained]
puts "flat $mode $corner unconstrained endpoints: $open_ends"
if {$open_ends > 0} {
  puts $unconstrained
  incr misses
}

if {$misses > 0} {
  puts "flat timing $mode $corner: FAIL, $misses misses"
  exit 1
}
puts "flat timing $mode $corner: PASS"
