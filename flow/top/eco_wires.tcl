# Wires and guides of the nets that an ECO routes again, shared by
# flow/top/eco_close.tcl and flow/top/eco_close_route.tcl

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
