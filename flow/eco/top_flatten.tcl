source flow/eco/top_design.tcl

# The patch script reads one flat module, as the base's netlist is, so the
# synthesized netlist is linked flat and written again.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $eco_netlist
link_design $design
write_verilog $build_dir/synth_flat.v
