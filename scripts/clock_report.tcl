# Clock insertion delay and skew at a level's port registers, at the one corner loaded
# Run through the flow's 'run' target with CORNERS set to one corner, and
# CLOCK_ODB, CLOCK_SDC and optionally CLOCK_SPEF and CLOCK_LIMIT_PS.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock_report: FAIL $name is not set or names no file"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "clock_report: FAIL load exactly one corner, not $::env(CORNERS)"
  exit 1
}
set corner $::env(CORNERS)

read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Functional mode as signed off, with the tree in place
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Registers at the ports. A search by timing paths kept only 100 paths an
# output and found 1,408 of them on run R23, where sign-off counts 2,639.
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
set port_pins [port_registers]
set faults 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  # Port registers within 5% of the clock's period of the mean, as at sign-off
  set limit [expr {[info exists ::env(CLOCK_LIMIT_PS)] ? $::env(CLOCK_LIMIT_PS) : 0.05 * [get_property $clock period]}]
  set all {}
  set ports {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    # Macros (hardened blocks, memories) are clocked by design apart from the
    # registers, so only the level's own registers count, as in sign-off.
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set latency [register_latency $pin]
    if {$latency eq ""} {
      continue
    }
    lappend all $latency
    if {[dict exists $port_pins [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend ports [list $latency [get_full_name $pin]]
    }
  }
  if {![llength $all] || ![llength $ports]} {
    puts "clock_report: FAIL $name: [llength $all] registers, [llength $ports] at ports"
    incr faults
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_latencies [lmap entry $ports { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$port_latencies]
  set high [tcl::mathfunc::max {*}$port_latencies]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
  puts [format "clock_report: %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $corner $name [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts [format "clock_report: %s %s: %d port registers, insertion %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean (%s), limit %.1f" \
    $corner $name [llength $ports] $low $high [expr {$high - $low}] {*}$worst $limit]
  if {[lindex $worst 0] > $limit} {
    puts "clock_report: FAIL $name: [lindex $worst 1] is [format %.1f [lindex $worst 0]] ps from the mean"
    incr faults
  }
}
report_clock_skew -digits 1

if {$faults} {
  puts "clock_report: $faults faults"
  exit 1
}
puts "clock_report: pass"
