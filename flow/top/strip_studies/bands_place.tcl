set datapath_north_reserve 700
set datapath_band_share 0.8
source flow/top/strip_studies/datapath_bands.tcl
