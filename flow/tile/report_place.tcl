# vlsu_tile after detailed placement: slow-corner timing, worst paths and a DEF for the checks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode as signed off, scan_en held at 0
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(TILE_SDC_FUNC)
estimate_parasitics -placement

set out $::env(REPORT_DIR)
set block [ord::get_db_block]

# Summary
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/place_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/place_hold_paths.rpt

# Endpoints within 100 ps of failing, with their logic depth counted as
# combinational cell outputs on the data path
set summary [open $out/place_critical_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max 100 -sort_by_slack] {
  set levels 0
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG)} [get_property $inst ref_name]]} {
      set start [get_full_name $inst]
    } else {
      incr levels
    }
  }
  puts $summary [format "%7.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels $start \
    [get_full_name [[$path_end vertex] pin]]]
}
close $summary

# Cells by kind
set counts [dict create all 0 flops 0 scan 0 gates 0 taps 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts all
  if {[string match SDFH* $master]} { dict incr counts scan }
  if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts gates }
  if {[string match TAPCELL* $master]} { dict incr counts taps }
}
puts "place: cells $counts"

write_def $out/vlsu_tile.place.def
