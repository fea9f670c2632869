set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_ref/sg13g2_sram/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 -display_option {Layers/TopMetal1 false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
