# Detailed route of the closing ECO (flow/top/eco_close.tcl), from its
# database with fresh guides for every net whose wire it removed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_4_eco_guided.sdc
set block [ord::get_db_block]
source $::env(TOP_FLOW)/eco_wires.tcl

# Detailed route with the flow's settings for the top. Where a pin is left
# without an access point, its net's wire goes too and the route runs again.
set_propagated_clock [all_clocks]
if {![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)]} {
  utl::error FLW 765 "eco: no log file to read the router's messages from"
}
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $log_file]
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
                 -verbose 1 -drc_report_iter_step 5} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    utl::error FLW 761 "eco: detailed route stopped: $message"
  }
  set channel [open $log_file r]
  seek $channel $log_start
  set text [read $channel]
  close $channel
  set more {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 762 "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin has no access point; net [$net getName] is routed again"
    lappend more $net
  }
  if {![llength $more]} {
    utl::error FLW 763 "eco: DRT-1231 without a pin in the log"
  }
  # Untouched nets, whose guides still fit their pins
  destroy_wires $more
}
finish_eco_route
