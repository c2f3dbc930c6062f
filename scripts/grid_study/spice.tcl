# Grid netlist of one rail at the scaled instance power of a scripts/ir_map.py run
set root [file normalize [file join [file dirname [info script]] .. ..]]
read_db $::env(ODB)
set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um -power W
source $root/flow/top/layer_rc.tcl

set scale $::env(SCALE)
set table [open $::env(INSTANCES)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name master power
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}
close $table

set rail $::env(RAIL)
set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? 0.7 : 0.0}]
set netlist $::env(OUT_DIR)/$rail.sp

# write_pg_spice stops with map::at when it reaches the sink section. The
# solver takes its currents from the instance table, so the netlist is kept
# once its resistor section is complete.
if {[catch {write_pg_spice -net $rail -vsrc $::env(OUT_DIR)/$rail.sources $netlist} message]} {
  set handle [open $netlist]
  seek $handle [expr {max(0, [file size $netlist] - 4096)}]
  set tail [read $handle]
  close $handle
  if {$message ne "map::at" || ![regexp {\n\* Sinks\n$} $tail]} {
    error "write_pg_spice: $message"
  }
  puts "spice: $rail resistor network written, sinks left out ($message)"
}
