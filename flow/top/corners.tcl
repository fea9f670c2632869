# Setup is repaired at the slow corner and hold at both. Each corner reads
# the partition's view of that corner, written in a session of its own.
define_corners slow fast
set cell_lib_dir $kit_ref/sg13g2_stdcell/lib
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $view_dir/${partition_master}_slow.lib
read_liberty -corner fast $view_dir/${partition_master}_fast.lib
