# Placed timing of the top at the slow corner: worst paths with their logic depth

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/vlsu_tile_slow.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]
read_db $::env(TOP_RESULTS)/$stage.odb
read_sdc $::env(TOP_RESULTS)/$stage.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# Logic depth of the worst path to each of the 20 worst endpoints: cells
# passed between the launching register, macro or port and the endpoint
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
puts [format "%-9s %-6s %-10s %s" slack levels delay_ps "startpoint -> endpoint"]
foreach path $paths {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set start_inst [expr {[$start_pin is_top_level_port] ? "" : [get_full_name [$start_pin instance]]}]
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[get_full_name [$pin instance]] ne $start_inst} {
      incr levels
    }
  }
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts [format "%-9.1f %-6d %-10.1f %s -> %s" [get_property $path slack] $levels $delay \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 1
