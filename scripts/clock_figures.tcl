set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)

# the specification's limits, in ns; a tighter figure can be given to see a check fail
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limits [dict create cclk 5.1 pclk 4.6 lclk 2.7]
foreach domain {cclk pclk lclk} {
  set name [string toupper $domain]_INSERTION_LIMIT
  if {[info exists ::env($name)]} {
    dict set insertion_limits $domain $::env($name)
  }
}

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner, expected slow or fast"
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner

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
foreach copy {u_partition0 u_partition1 u_partition2 u_partition3} {
  read_spef -path $copy $partition_spef
}

set flat_timing 1
set ::clock_tree_built 1
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
read_sdc $constraints_dir/shelduck_scl.func.sdc
set_propagated_clock [all_clocks]

# sinks by the clock that reaches them, SRAM clock pins included
set sinks_of [dict create]
set seen [dict create]
set sram_count [dict create]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sram_pins $pin
    }
  }
}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $sram_pins] {
  set is_sram [expr {[get_property [get_property $pin instance] ref_name] in $sram_masters}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set key [list $name [get_full_name $pin]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    dict lappend sinks_of $name $pin
    if {$is_sram} {
      dict incr sram_count $name
    }
  }
}

# Each sink's arrival is the rising edge's, midway between early and late
# as the port budgets take it, and skew is the spread of those arrivals.
# Insertion is the latest late arrival, counted from the block port.
set misses 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set domain [regsub {\d+$} $name {}]
  set sinks [expr {[dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {}}]
  set macros [expr {[dict exists $sram_count $name] ? [dict get $sram_count $name] : 0}]
  set registers [expr {[llength $sinks] - $macros}]
  set earliest Inf
  set latest -Inf
  set insertion 0.0
  set first ""
  set last ""
  set parts [dict create]
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late < $early} {
      puts "$name: no rising arrival at [get_full_name $pin]"
      incr misses
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last [get_full_name $pin]
    }
    set insertion [expr {max($insertion, $late)}]
    set part [expr {[regexp {^(u_partition\d+)/} [get_full_name $pin] - copy] ? $copy : "strip"}]
    if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
      append part " SRAM"
    }
    if {![dict exists $parts $part]} {
      dict set parts $part [list $arrival $arrival]
    }
    lassign [dict get $parts $part] low high
    dict set parts $part [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  if {$registers == 0} {
    puts "$name: no registers"
    incr misses
    continue
  }
  set skew [expr {$latest - $earliest}]
  set insertion_limit [dict get $insertion_limits $domain]
  set skew_verdict [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
  set insertion_verdict [expr {$insertion <= $insertion_limit ? "met" : "MISSED"}]
  if {$skew > $skew_limit} {
    incr misses
  }
  if {$insertion > $insertion_limit} {
    incr misses
  }
  puts [format "clock %s %-6s %5d registers %2d SRAM pins, arrival %.3f to %.3f ns, skew %.3f ns (limit %.3f) %s, insertion %.3f ns (limit %.3f) %s" \
    $corner $name $registers $macros $earliest $latest $skew $skew_limit $skew_verdict $insertion $insertion_limit $insertion_verdict]
  puts "  earliest $first"
  puts "  latest   $last"
  foreach part [lsort [dict keys $parts]] {
    puts [format "  %-18s %.3f to %.3f ns" $part {*}[dict get $parts $part]]
  }
}

if {$misses > 0} {
  puts "clock figures $corner: FAIL, $misses misses"
  exit 1
}
puts "clock figures $corner: PASS"
