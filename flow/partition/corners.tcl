# Setup is repaired at the slow corner and hold at both, as sign-off times
# them. The SRAMs have no fast view at -40 C, so their -55 C view stands in.
define_corners slow fast
set cell_lib_dir $kit_ref/sg13g2_stdcell/lib
set sram_lib_dir $kit_ref/sg13g2_sram/lib
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_lib_dir/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib_dir/${master}_fast_1p32V_m55C.lib
}
