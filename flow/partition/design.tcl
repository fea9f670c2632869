set design scaler_partition
set line_buffer_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set coefficient_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_masters [list $line_buffer_master $coefficient_master]
set macro_halo 40.0

# chains 0 to 5 on cclk, 6 and 7 on pclk, as the interface states
set scan_chains_per_domain {cclk 6 pclk 2}

set build_dir build/scaler_partition
set netlist $build_dir/synth.v
set func_sdc constraints/scaler_partition.func.sdc
if {[info exists ::env(PARTITION_BUILD)]} {
  set build_dir $::env(PARTITION_BUILD)
}
if {[info exists ::env(PARTITION_NETLIST)]} {
  set netlist $::env(PARTITION_NETLIST)
}
if {[info exists ::env(PARTITION_SDC)]} {
  set func_sdc $::env(PARTITION_SDC)
}
file mkdir $build_dir

source flow/common/kit.tcl
