# Memory clock pins onto the register tree, then timing repair against the tree

set block [ord::get_db_block]

# Leaf nets of each root net, with their drivers' locations
proc leaf_drivers {root} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set leaves [leaf_drivers $root]
  if {![llength $leaves]} {
    utl::error FLW 872 "cts: no leaf net of $root for $inst_name/$pin_name"
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {!$ok} {
    lassign [$inst getLocation] pin_x pin_y
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 873 "cts: $inst_name/$pin_name on [$best getName], driver [ord::dbu_to_microns $best_distance] um away"
}

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The platform bars the HB delay cells with the other *xp* cells. Hold repair
# on the shift paths and the memory inputs needs them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
