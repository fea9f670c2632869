source flow/partition/design.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 -display_option {Layers/TopMetal1 false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
