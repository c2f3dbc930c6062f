# Post-route slew ECO of the tile, on the routed database and its extracted
# parasitics: the cell inputs still over ECO_SLEW_LIMIT (ps) at any corner
# are taken net by net, in groups of up to ECO_SLEW_GROUP loads along x,
# and each group gets one buffer at its centre. Only the nets on new or
# moved cells are routed again; every other wire stays.
#
# The second outline's route left one net of 86 loads (a BUFx10 already at
# SLVT) at 320.1 ps at FF, where the kit's input capacitances are about 20%
# above SS's. Its global-route estimate had been inside the repair's 20%
# margin, and no threshold swap brings it under 320 ps. With a buffer for
# each slow input, run R21 put 62 buffers on that net, whose inputs then
# read up to 330.7 ps at FF at the far end of the same wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/common/eco_wires.tcl

# Parasitics at every corner, again after the SDC, whose loads come after it
proc read_route_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
}
read_route_parasitics
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FUNC)
read_route_parasitics
set_propagated_clock [all_clocks]
est::set_parasitics_src placement

set slow_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $::env(ECO_SLEW_LIMIT)} {
    lappend slow_pins $pin
  }
}
puts "eco: [llength $slow_pins] cell inputs over $::env(ECO_SLEW_LIMIT) ps"
if {![llength $slow_pins]} {
  exit
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# slow inputs by net, each with its cell's place
set by_net [dict create]
foreach pin $slow_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend by_net $net [list $x $y $pin [get_property $pin slew_max]]
}

set count 0
dict for {net loads} $by_net {
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $::env(ECO_SLEW_GROUP)} {
    set group [lrange $loads $first [expr {$first + $::env(ECO_SLEW_GROUP) - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    set pins {}
    foreach load $group {
      lassign $load x y pin slew
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, $slew)}]
      lappend pins $pin
    }
    set size [llength $group]
    incr count
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts [format "eco: slew buffer eco_slew_%d on %s for %d inputs, worst slew was %.1f ps" $count $net $size $worst]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set changed [legalize_changed $before]

# Nets on new or moved cells lose their wires and get guides of their own.
# Around the kept wires the global route takes no layer adjustment, since
# their tracks already count (runs/top_r30_stability.rst).
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed] new cells, [dict size $nets] nets routed again"
destroy_wires [dict values $nets]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
check_guides [dict values $nets]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_detailed_route
