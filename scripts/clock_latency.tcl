# A register's clock latency: midway between the early and the late arrival
# of the rising edge at its clock pin, or "" where the clock does not reach
# it. Shared by scripts/clock_report.tcl and scripts/flat_timing.tcl.
proc register_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
