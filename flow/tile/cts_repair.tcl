# Timing repair against the built tree, at the slow and fast corners

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FUNC)

# The chains are stitched again by clock leaf ahead of the hold repair
# (flow/common/scan_insert.tcl, scan_restitch_by_leaf).
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl
scan_restitch_by_leaf {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
}
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Hold repair needs a delay cell or buffer on nearly every shift path and
# input register. The platform bars the HB delay cells with the other *xp*
# cells, so we free them here: each gives two to four times the delay of a
# BUFx2 in about the same area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
