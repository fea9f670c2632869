source flow/top/design.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width -display_option {Misc/Instances/Pins false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} $::env(PICTURE_PNG)
