# Detailed route of a patch ECO (flow/top/eco_close.tcl with ECO_PATCH set):
# only the nets on new, resized or moved cells lost their wires and got
# fresh guides; every other net keeps its wires. ECO_PATCH_NETS may name
# more nets whose wires go as well, and ECO_PATCH_PIN_FILE a file of pins
# (instance/pin, one a line) whose nets go: the pins that the router could
# not reach (DRT-1231) in an earlier try (flow/top/eco_patch_retry.sh).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_4_eco_guided.sdc
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco_wires.tcl

set unrouted {}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [$net getBTermCount] + [$net getITermCount] > 1} {
    lappend unrouted $net
  }
}
# With ECO_PATCH_SCAN_ENABLE set, every net that reaches a scan flop's SE
# pin loses its wires too: in R30b's first two tries the router stopped on
# such a pin of a kept net, once after pin access and once in its second
# optimization pass, when it had ripped the net up beside a change.
set extra {}
if {[info exists ::env(ECO_PATCH_SCAN_ENABLE)]} {
  set scan_enable [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set scan_enable [[$pin getNet] getName] [$pin getNet]
    }
  }
  puts "eco: [dict size $scan_enable] scan-enable nets routed again"
  lappend extra {*}[dict values $scan_enable]
}
if {[info exists ::env(ECO_PATCH_NETS)]} {
  foreach name $::env(ECO_PATCH_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 768 "eco: no net $name to route again"
    }
    lappend extra $net
  }
}
if {[info exists ::env(ECO_PATCH_PIN_FILE)]} {
  set f [open $::env(ECO_PATCH_PIN_FILE)]
  set lines [split [read $f] "\n"]
  close $f
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set cut [string last "/" $line]
    set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
    set pin NULL
    if {$cut > 0 && $inst ne "NULL"} {
      set pin [$inst findITerm [string range $line [expr {$cut + 1}] end]]
    }
    if {$pin eq "NULL"} {
      set pin [$block findBTerm $line]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 769 "eco: no pin $line on a net to route again"
    }
    puts "eco: pin $line, net [[$pin getNet] getName] routed again"
    lappend extra [$pin getNet]
  }
}
# Kept nets whose stored guides miss a pin lose their wires too
# (nets_with_pins_off_guides in flow/common/eco_wires.tcl): R32's closing
# ECO had 14 (its first ECO none), and its patch route stopped on them.
set stale [nets_with_pins_off_guides [signal_nets]]
puts "eco: [llength $stale] routed nets with a pin off their guides routed again"
lappend extra {*}$stale
if {[llength $extra]} {
  destroy_wires $extra
  # Fresh guides for them, from a global route of the nets without wires
  source $::env(FASTROUTE_TCL)
  # no derate around the kept wires, as in flow/top/eco_close.tcl
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
  global_route -allow_congestion -verbose
  lappend unrouted {*}$extra
}
puts "eco: [llength $unrouted] nets to route, every other net keeps its wires"
check_guides $unrouted

eco_detailed_route
