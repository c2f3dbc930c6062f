# Setup repair of the placed top, which the clock tree starts from
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "place: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Setup only. Hold waits for the tree, whose arrivals decide it: with ideal
# clocks, run R31's repair put in 646 hold buffers that the tree would have
# made needless or wrong.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "place: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
