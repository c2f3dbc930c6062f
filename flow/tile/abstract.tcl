# Timing view of vlsu_tile at one corner, and its LEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode as signed off, scan_en held at 0. The routed tile has its
# tree, whose insertion delay belongs in every arc of the view.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The top adds its own source latency, so none goes into the arcs.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name vlsu_tile_$corner $::env(ABSTRACT_DIR)/vlsu_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/vlsu_tile.lef
}
