# Plain SDC of one mode, written from the final database and its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# With scan_en at 1 OpenSTA passes no edge through the clock gates, and the
# shift SDC would count its port budgets from the ungated registers alone.
# SE is held at 0 on every gate while the SDC is read, as in the flat
# timing, and released before the SDC is written.
set gate_pins {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*" *] {
  lappend gate_pins [$gate find_pin SE]
  set_case_analysis 0 [lindex $gate_pins end]
}
suppress_message STA 1521

# The mode as signed off, with scan_en held by the mode itself and the tree
# built, so that the port budgets count from the register nearest the mean
# clock arrival of the routed tree at every corner loaded
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach pin $gate_pins {
  unset_case_analysis $pin
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
puts "handoff_sdc: $::env(HANDOFF_SDC) on [file tail $::env(HANDOFF_ODB)] at corners $::env(CORNERS), [llength $gate_pins] clock gates, written to $::env(HANDOFF_SDC_OUT)"
