# Constraints, macros and supplies of a placed database; exits non-zero on a fault
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set faults 0

# Constraints as signed off, in a session of their own. The flow's own
# reading of the SDC is in the floorplan log.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check: constraints read"
estimate_parasitics -placement
if {![info exists ::env(CHECK_SETUP)] || $::env(CHECK_SETUP)} {
  check_setup -verbose
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "check: macro $name is not placed"
    incr faults
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "check: $unconnected supply pins unconnected"
incr faults $unconnected
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    puts "check: supply net [$net getName] has no pin"
    incr faults
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    puts "check: grid of [$net getName]: $message"
    incr faults
  }
}

puts "check: $faults faults"
if {$faults} {
  exit 1
}
