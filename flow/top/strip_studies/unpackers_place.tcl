set unit_region_utilization 0.7
source flow/top/strip_studies/unit_regions.tcl
