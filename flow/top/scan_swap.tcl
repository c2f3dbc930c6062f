# Scan flops for the top's own registers, before placement
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

scan_swap_flops scan_en
