set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the platform's technology LEF, because sign-off reads the database against it and
# the kit's copy names supply via rules (viaTop1Array) that the platform's lacks
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lefs [list $kit_platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend cell_lefs $kit_ref/sg13g2_sram/lef/$master.lef
  lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# clock gates come only from the RTL's wrappers, and the kit's own flow
# leaves out the other two
set kit_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set row_height 3.78
set site_width 0.48
set vertical_pitch 0.48
set horizontal_pitch 0.42
