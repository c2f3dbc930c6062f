# Scan flops for vlsu_tile, before the rows are filled
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

scan_swap_flops scan_en
