# Wires, guides and the routed database of an ECO, shared by the top's
# (flow/top/eco_close.tcl, flow/top/eco_patch_route.tcl) and the tile's
# (flow/tile/eco_slew.tcl)

# Every net that the router routes: no special, supply or ground nets
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed wires removed"
}

proc check_guides {nets} {
  set unguided 0
  foreach net $nets {
    if {[llength [$net getGuides]] == 0 && [$net getBTermCount] + [$net getITermCount] > 1} {
      incr unguided
      puts "eco: [$net getName] has no global route guide"
    }
  }
  if {$unguided > 0} {
    utl::error FLW 743 "eco: $unguided nets have no global route guide"
  }
}

# Routed nets whose stored guides miss one of their pins. The detailed
# router rips up kept nets beside a change and routes them again inside
# their guides; in R32's closing ECO eight such nets (first-ECO hold buffers
# near the east edge, guides ending short of a pin) stopped the patch route
# after its fourth pass with DRT-0206 (a pin not visited). Returns them.
proc nets_with_pins_off_guides {nets} {
  set stale {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    if {[llength $boxes] == 0} {
      lappend stale $net
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    foreach pin $pins {
      set box [$pin getBBox]
      set covered 0
      foreach guide $boxes {
        if {[$guide xMin] <= [$box xMax] && [$box xMin] <= [$guide xMax]
            && [$guide yMin] <= [$box yMax] && [$box yMin] <= [$guide yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend stale $net
        break
      }
    }
  }
  return $stale
}

# Detailed route with the flow's settings for the top, then finish_eco_route
proc eco_detailed_route {} {
  set_propagated_clock [all_clocks]
  eco_detailed_route_once
  finish_eco_route
}

proc eco_detailed_route_once {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 5
}

# Signal nets of more than one pin without a wire, each printed with its
# pins and guide count
proc report_unrouted {} {
  set unrouted {}
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL" && [$net getBTermCount] + [$net getITermCount] > 1} {
      set pins [lmap it [$net getITerms] {
        format "%s/%s" [[$it getInst] getName] [[$it getMTerm] getName] }]
      lappend pins {*}[lmap bt [$net getBTerms] { format "port %s" [$bt getName] }]
      puts "eco: unrouted [$net getName], [llength [$net getGuides]] guides: [join $pins {, }]"
      lappend unrouted $net
    }
  }
  return $unrouted
}

# After an ECO's detailed route: antennas, a check that every net is
# routed, fill, and the routed database
proc finish_eco_route {} {
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
  if {![design_is_routed]} {
    # R32's closing ECO routed to 0 violations and stopped here with nothing
    # written: keep the database and name the nets. With
    # ECO_UNROUTED_RETRY set, the router runs once more for them (every
    # other net keeps its wires) when they all have guides.
    orfs_write_db $::env(RESULTS_DIR)/5_route_unrouted.odb
    set unrouted [report_unrouted]
    puts "eco: [llength $unrouted] nets without wires after the detailed route"
    if {![info exists ::env(ECO_UNROUTED_RETRY)] || [llength $unrouted] == 0} {
      utl::error FLW 741 "eco: the design has unrouted nets (database kept as 5_route_unrouted.odb)"
    }
    check_guides $unrouted
    eco_detailed_route_once
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
    if {![design_is_routed]} {
      report_unrouted
      utl::error FLW 744 "eco: nets still unrouted after a second detailed route"
    }
    puts "eco: the second detailed route left every net routed"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# Legalization in which only new and resized cells may move. before maps
# each instance's name to {master x y} as routed; returns the names of the
# new and resized cells as a dict.
proc legalize_changed {before} {
  set changed [dict create]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}
