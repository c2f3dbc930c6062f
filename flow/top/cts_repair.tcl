# Timing repair against the tree

set block [ord::get_db_block]

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
source $::env(TOP_FLOW)/memory_clock_skew.tcl

# Slow clock sinks, the arbiters' skew and early port registers, before the
# data paths are repaired against the clock arrivals
source $::env(TOP_FLOW)/clock_fixes.tcl
buffer_slow_clock_sinks
delay_arbiters 2 5
delay_early_port_registers [port_registers]
estimate_parasitics -placement

# Tile inputs over 250 ps, three quarters of the range that the tile's view
# is measured over, get a buffer at the pin. The view's max_transition
# (330 ps) then holds every later repair to that range.
source $::env(TOP_FLOW)/tile_inputs.tcl
buffer_slow_tile_inputs 250.0 cts
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The platform bars the HB delay cells with the other *xp* cells. Hold repair
# on the shift paths and the memory inputs needs them.
# Long nets are buffered before the route, 20% inside the 320 ps slew
# limit and at most 250 um a wire (the longest planned leg of the spine),
# so that detours of the detailed route stay under the limit. R30's route
# left 34 inputs over it for per-pin buffers in the ECO.
repair_design -max_wire_length 250 -slew_margin 20 -cap_margin 10 -verbose
estimate_parasitics -placement

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
