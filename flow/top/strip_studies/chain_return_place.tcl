source flow/top/strip_studies/chain_place.tcl
source flow/top/strip_studies/return_regions.tcl
