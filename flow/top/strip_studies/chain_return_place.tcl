source flow/top/strip_studies/chain_place.tcl
source flow/top/return_regions.tcl
