set top_netlist $::env(POWER_TOP_NETLIST)
set partition_netlist $::env(POWER_PARTITION_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set partition_spef $::env(POWER_PARTITION_SPEF)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set sdc $::env(POWER_SDC)
set out $::env(POWER_OUT)

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set libraries [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend libraries $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

foreach file [concat $libraries [list $top_netlist $partition_netlist $top_spef $partition_spef $activity $sdc]] {
  if {![file readable $file]} {
    puts "power: $file is missing"
    exit 1
  }
}
file mkdir $out

# typical corner, 1.20 V and 25 C
foreach library $libraries {
  read_liberty $library
}

# both levels as one netlist, with each partition copy's own wires
read_verilog $top_netlist
read_verilog $partition_netlist
link_design shelduck_scl
read_spef $top_spef
set copies {u_partition0 u_partition1 u_partition2 u_partition3}
foreach copy $copies {
  if {[llength [get_cells $copy]] != 1} {
    puts "power: no partition copy $copy in the linked netlist"
    exit 1
  }
  read_spef -path $copy $partition_spef
}

# Power needs the clocks, the port drive and load and the case analysis of
# the constraints, not the port budgets. With clock_tree_built left at 0 the
# budgets take no reference pin, which would need a timing update here.
set flat_timing 1
set ::clock_tree_built 0
read_sdc $sdc

if {[string match *.saif $activity] || [string match *.saif.gz $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

# While a clock is defined, its network toggles at the clock's period whatever
# the activity file says, so a stopped or gated clock would count as running.
# The clocks are removed once the activity is read, and every pin then takes
# its simulated toggles.
delete_clock [all_clocks]

report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt
report_power -digits 6 > $out/report_power.txt

# every leaf instance, powers in W
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [sta::network_leaf_instances] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
  incr count
}
close $table
puts "power: $count instances written to $out/instances.tsv"
