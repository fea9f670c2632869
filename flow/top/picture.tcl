set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PICTURE_PARTITION_LEF)
read_def $::env(PICTURE_DEF)
save_image -width 2000 $::env(PICTURE_PNG)
