# Registers on port paths, traced through the logic forward from the inputs
# and back from the outputs, stopping at registers, clock gates and macros.
# Clock and scan ports are left out, as sign-off leaves them out.
proc port_registers {} {
  set block [ord::get_db_block]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set registers [dict create]
  foreach {direction pin_type} {INPUT INPUT OUTPUT OUTPUT} {
    set queue {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] eq $direction && $name ni $clock_ports && ![string match scan_* $name]} {
        lappend queue [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        # Forward from inputs through the loads, back from outputs through the driver
        set io [$iterm getIoType]
        if {($direction eq "INPUT" && $io ne "INPUT") || ($direction eq "OUTPUT" && $io ne "OUTPUT")} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getIoType] ne $io && [$other getSigType] eq "SIGNAL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Late clock arrival of every register of clk (macros left out), their
# mean, and {arrival pin} of the port registers among them; used by the
# ECOs of flow/top
proc clock_arrivals {registers} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    lappend all $arrival
    if {[dict exists $registers [$inst getName]]} {
      lappend ports [list $arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $mean $ports]
}
