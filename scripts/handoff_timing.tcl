# Timing of one level, mode and corner from the hand-off views alone, in sta

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "handoff_timing: FAIL $::design $::mode $::corner: $message"
  exit 1
}

proc ps {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

set design [setting HANDOFF_DESIGN]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set out [setting HANDOFF_REPORTS]
file mkdir $out

# Liberty of the corner: kit cells, memories and, at the top, the tile's view.
# The kit's own tables carry timing groups on output pins (STA-1212).
suppress_msg 1212
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}

# Netlist and parasitics
read_verilog [setting HANDOFF_NETLIST]
if {![link_design $design]} {
  stop "link of [setting HANDOFF_NETLIST] failed"
}
read_spef [setting HANDOFF_SPEF]
report_parasitic_annotation > $out/annotation.rpt

# The mode's SDC as handed off, read with nothing else sourced. Any message
# while it is read (an object not found, an unknown option) is a fault.
set sdc [setting HANDOFF_SDC]
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $text line]} {
  stop "$sdc is not plain SDC: $line"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "read_sdc $sdc: $error"
}
if {[string trim $messages] ne ""} {
  stop "read_sdc $sdc printed:\n$messages"
}
if {[llength [all_clocks]] != 2} {
  stop "$sdc defines [llength [all_clocks]] clocks, not clk and ring_clk"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    stop "$sdc leaves [get_full_name $clock] ideal"
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# With scan_en at 1 OpenSTA disables each clock gate's unconditioned CLK to
# GCLK arc, so no edge reaches the gated registers. SE is held at 0 on every
# gate in shift instead, which keeps that arc and drops only the gates' own
# enable checks, as in the flat timing.
set gates 0
if {$mode eq "shift"} {
  suppress_msg 1521
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*" *] {
    set_case_analysis 0 [$gate find_pin SE]
    incr gates
  }
}

# Setup and hold
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
if {$setup_wns eq "inf" || $hold_wns eq "inf"} {
  stop "no timed path for setup or hold"
}

set header "# $design $mode $corner from [file tail [setting HANDOFF_NETLIST]], [file tail [setting HANDOFF_SPEF]] and [file tail $sdc]"
if {$gates} {
  append header "\n# SE held at 0 on $gates clock gates (see scripts/handoff_timing.tcl)"
}
foreach {side name} {max setup min hold} {
  set report [open $out/$name.rpt w]
  puts $report $header
  close $report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end \
    -digits 1 >> $out/$name.rpt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $out/$name.rpt
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set worst_path($name) [list [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Slew, capacitance and fanout against the Liberty limits, and the slowest
# transition at a clock pin of a register, memory or tile
set report [open $out/slew.rpt w]
puts $report $header
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out/slew.rpt
report_check_types -max_slew -digits 1 >> $out/slew.rpt
set slew_count [sta::max_slew_violation_count]
set clock_slew 0.0
set clock_slew_pin none
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {[string is double -strict $slew] && $slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}
set report [open $out/slew.rpt a]
puts $report "slowest transition at a clock pin of a register, memory or tile: [format %.1f $clock_slew] ps at $clock_slew_pin"
close $report

# Constraint check
set unconstrained 0
set report [open $out/check.rpt w]
puts $report $header
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts $report [lindex $finding 0]
  foreach object [lrange $finding 1 end] {
    puts $report "  $object"
  }
  if {[regexp -nocase {unconstrained endpoint} [lindex $finding 0]]} {
    incr unconstrained [expr {[llength $finding] - 1}]
  }
}
close $report

# One line of figures for scripts/handoff_summary.py
set results [open $out/results.tsv w]
puts $results [join [list design mode corner setup_wns setup_tns setup_endpoints hold_wns hold_tns hold_endpoints \
  setup_slack setup_from setup_to hold_slack hold_from hold_to slew_violations clock_slew clock_slew_pin \
  unconstrained gates] \t]
puts $results [join [list $design $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count \
  {*}$worst_path(setup) {*}$worst_path(hold) $slew_count [format %.1f $clock_slew] $clock_slew_pin \
  $unconstrained $gates] \t]
close $results
puts "handoff_timing: $design $mode $corner: setup $setup_wns ps (TNS $setup_tns, $setup_count endpoints), hold $hold_wns ps (TNS $hold_tns, $hold_count endpoints), $slew_count slew violations"
