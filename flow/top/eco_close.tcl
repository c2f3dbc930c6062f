# Post-route ECO of the top, on the routed database and its extracted
# parasitics. The functional SDC is read again on those parasitics, so that
# the port budgets count from the register that sign-off picks. The stage
# then mends slew, setup and hold, and with ECO_CLOCK_FIXES set it first
# repeats the clock fixes of the tree stage (flow/top/clock_fixes.tcl) on
# the extracted clock nets. The nets on new, resized or moved cells lose
# their wires and get fresh guides here (5_4_eco_guided.odb); with
# ECO_PATCH set every other net keeps its wires, and
# flow/top/eco_patch_route.tcl routes the rest. Without it the neighbours'
# nets within 4 um are routed again too, as the earlier rounds did.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "5_4_eco_in.odb"}]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics first, so that the SDC's reference registers are chosen on the
# routed tree; then the SPEF again, since the SDC's loads come after it
# ('signoff help timing').
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
read_parasitics
foreach {clock name} [array get ::clock_arrival::chosen] {
  puts "eco: port budgets of [lindex [split $clock ,] 0] count from [lindex [split $clock ,] 1]"
}

# Nets changed from here on are estimated from their placement, while every
# other net keeps its extracted parasitics. In R25 the nets that the first
# ECO cut kept no estimate of their new far ends, and sign-off found 694
# slew misses there.
est::set_parasitics_src placement

proc worst_slack_at {corner side} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc report_state {stage} {
  puts "eco: $stage"
  foreach corner $::env(CORNERS) {
    puts "eco: $stage: $corner setup [format %.1f [worst_slack_at $corner max]] ps, hold [format %.1f [worst_slack_at $corner min]] ps"
  }
  report_tns -digits 1
  set slow 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */A] {
    set slew [get_property $pin slew_max]
    if {$slew > 320.0} {
      incr slow
    }
    set worst [expr {max($worst, $slew)}]
  }
  puts "eco: $stage: $slow cell inputs A over 320 ps, slowest [format %.1f $worst] ps"
  # Sign-off's worst setup endpoint of R25
  foreach path_end [find_timing_paths -path_delay max -corner slow -to {u_channels/g_port[4].u_port/response_tag[0]$_DFF_P_/D} -group_path_count 1] {
    puts "eco: $stage: slow setup at g_port[4] response_tag[0] [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"
  }
}

# Port registers against the mean clock arrival, reported before and after.
# Sign-off holds each register on a port path within 5% of the period of the
# mean of all the top's registers; R25 read 62.9 ps at SS (48 of 2,639 over,
# the late ones at the east end, such as g_port[3] ch_req_data[44]). A first
# run of this stage (R26a) hung each group of them on a new clock buffer fed
# from its leaf buffer's input net: the latest moved only from 744.4 to
# 737.1 ps, and the detailed route then stopped on that input net
# (DRT-0222, a driver pin outside its guide), so the step was dropped.
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl
set ::late_limit 45.0

proc report_port_skew {stage registers} {
  lassign [clock_arrivals $registers] mean ports
  set late 0
  set early 0
  foreach entry $ports {
    set offset [expr {[lindex $entry 0] - $mean}]
    if {$offset > $::late_limit} {
      incr late
    } elseif {$offset < -$::late_limit} {
      incr early
    }
  }
  set arrivals [lmap entry $ports { lindex $entry 0 }]
  puts [format "eco: %s: %d port registers of clk at %.1f to %.1f ps, mean %.1f ps; %d later and %d earlier than %.0f ps from it" \
    $stage [llength $ports] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $late $early $::late_limit]
}

report_state "before"
set ::port_register_set [port_registers]
report_port_skew "before" $::port_register_set

if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  # Diagnosis only: the worst paths and the slowest inputs
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 2 -fields {slew cap fanout} -digits 1
  }
  exit
}

# Placement as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# No incremental global route during the repairs: with it, the first setup
# move stopped with GRT-0703 (no segment at a pin position). The guides are
# made again for every net after legalization.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# Tile inputs slower than ECO_TILE_SLEW (ps) first, each with a buffer at
# its pin (flow/top/tile_inputs.tcl)
if {[info exists ::env(ECO_TILE_SLEW)]} {
  source $::env(TOP_FLOW)/tile_inputs.tcl
  buffer_slow_tile_inputs $::env(ECO_TILE_SLEW) eco
  report_state "after tile input buffers"
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "after repair_design"

# Slew buffers. repair_design judges a net that it has not changed on the
# extracted parasitics as read, and in run R30's first try it left
# wire43813/A at 323.8 ps at SS (limit 320 ps; run R29c's one electrical
# miss), at the far end of a long net whose driver is already at SLVT. With
# ECO_SLEW_BUFFERS set to a slew in ps, each cell input over it at any
# corner gets a buffer of its own placed at its cell, so that the long wire
# ends on the buffer's smaller input; the earlier rounds ran without it.
#
# ECO_SLEW_BUFFERS_ESTIMATED (ps) is the bound for an input on a net that
# holds a new or resized cell, whose parasitics are estimated from
# placement: in R32's closing round such nets were estimated at up to
# 299.7 ps and routed at up to 400.8 ps at SS (eco_tile_slew_9040312/A, a
# 184 um net from a repair_design buffer), a third more.
proc net_is_estimated {iterm before} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(ECO_SLEW_BUFFERS)]} {
  set slew_count 0
  set slow_pins {}
  set estimated_limit ""
  if {[info exists ::env(ECO_SLEW_BUFFERS_ESTIMATED)]} {
    set estimated_limit $::env(ECO_SLEW_BUFFERS_ESTIMATED)
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    # tile inputs have the step above, which puts the buffer at the pin
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_SLEW_BUFFERS)
        || ($estimated_limit ne "" && $slew > $estimated_limit
            && [net_is_estimated [sta::sta_to_db_pin $pin] $before])} {
      lappend slow_pins $pin
    }
  }
  # ECO_SLEW_MIDPOINT set puts the buffer halfway between the net's driver
  # and the slow pin, so that each half of the wire has a quarter of the
  # wire's RC: in R32's closing round the slow inputs were those of the
  # first ECO's tile-input buffers at the far end of long nets, which a
  # buffer at the pin would leave as slow once routed.
  set midpoint [expr {[info exists ::env(ECO_SLEW_MIDPOINT)] && $::env(ECO_SLEW_MIDPOINT)}]
  foreach pin $slow_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    if {$midpoint} {
      set load_iterm [sta::sta_to_db_pin $pin]
      set driver ""
      foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        foreach bterm [[$load_iterm getNet] getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
          }
        }
      }
      if {$driver ne ""} {
        if {[string match "*dbBTerm*" $driver]} {
          lassign [$driver getFirstPinLocation] ok dx dy
        } else {
          lassign [$driver getAvgXY] ok dx dy
        }
        lassign [$load_iterm getAvgXY] ok lx ly
        set x [expr {($dx + $lx) / 2}]
        set y [expr {($dy + $ly) / 2}]
      }
    }
    set before_slew [get_property $pin slew_max]
    incr slew_count
    if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell BUFx4f_ASAP7_75t_R \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count} message]} {
      utl::error FLW 767 "eco: no slew buffer at [get_full_name $pin]: $message"
    }
    puts [format "eco: slew buffer eco_slew_%d at %s, slew was %.1f ps" $slew_count [get_full_name $pin] $before_slew]
  }
  puts "eco: $slew_count cell inputs over $::env(ECO_SLEW_BUFFERS) ps (on estimated nets $estimated_limit ps) got a buffer"
  report_state "after slew buffers"
}

# Tile clock inputs. ECO_TILE_CLOCK_SLEW (ps) bounds the slew at a tile's
# clock pins (ECO_TILE_CLOCK_PINS, default clk and ring_clk), whose limit
# in the tile's views is 260 ps: in R32's closing round g_tile[6]'s
# ring_clk read 267.5 ps at FF, at the end of a 250 um leaf of the ring
# tree (a BUFx12 at x = 406 um for a pin at x = 212 um). Each such pin gets
# a clock buffer halfway between its driver and the pin; the setup and hold
# repairs that follow see the new clock.
if {[info exists ::env(ECO_TILE_CLOCK_SLEW)]} {
  set clock_pin_names [expr {[info exists ::env(ECO_TILE_CLOCK_PINS)] ? $::env(ECO_TILE_CLOCK_PINS) : {clk ring_clk}}]
  set tile_clock_count 0
  set tile_clock_pins {}
  foreach name $clock_pin_names {
    foreach pin [get_pins -quiet -hierarchical */$name] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend tile_clock_pins $pin
      }
    }
  }
  puts "eco: [llength $tile_clock_pins] tile clock inputs"
  if {[llength $tile_clock_pins] == 0} {
    utl::error FLW 772 "eco: no tile clock input named $clock_pin_names"
  }
  foreach pin $tile_clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_TILE_CLOCK_SLEW)} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 770 "eco: no driver on the clock net of [get_full_name $pin]"
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok lx ly
    incr tile_clock_count
    if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell BUFx12_ASAP7_75t_L \
                  -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
                  -buffer_name eco_tile_clock_$tile_clock_count -net_name eco_tile_clock_net_$tile_clock_count} message]} {
      utl::error FLW 771 "eco: no clock buffer at [get_full_name $pin]: $message"
    }
    puts [format "eco: clock buffer eco_tile_clock_%d at %s, slew was %.1f ps" $tile_clock_count [get_full_name $pin] $slew]
  }
  puts "eco: $tile_clock_count tile clock inputs over $::env(ECO_TILE_CLOCK_SLEW) ps got a buffer"
  report_state "after tile clock buffers"
}

# Clock gates moved to an earlier tap of their own branch. ECO_CLOCK_TAPS
# holds pairs of a clock gate and a buffer upstream of it on the same path
# from clk; the gate's clock input leaves its driver's net for that buffer's
# output net. In R26c every port register more than 45 ps from the mean
# sat behind g_port[3]'s request gate, clocked at the end of a chain of
# seven delay buffers that the tree builder put in to match the tiles'
# insertion delay (each about 45 ps at SS); one buffer up moves the whole
# gated group earlier together, so the paths between its registers keep
# their skew. Both nets are estimated from placement and routed again, and
# the setup and hold repairs that follow see the new clock.
set ::clock_tap_nets {}
if {[info exists ::env(ECO_CLOCK_TAPS)] && [llength $::env(ECO_CLOCK_TAPS)]} {
  if {[llength $::env(ECO_CLOCK_TAPS)] % 2} {
    utl::error FLW 764 "eco: ECO_CLOCK_TAPS holds pairs of a gate and a buffer, not $::env(ECO_CLOCK_TAPS)"
  }
  foreach {gate tap} $::env(ECO_CLOCK_TAPS) {
    if {[llength [get_cells -quiet $gate]] != 1 || [llength [get_cells -quiet $tap]] != 1} {
      utl::error FLW 765 "eco: no instance $gate or $tap for a clock tap"
    }
    set gate_inst [sta::sta_to_db_inst [get_cells $gate]]
    set tap_inst [sta::sta_to_db_inst [get_cells $tap]]
    set clock_pin [$gate_inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set new_net [[$tap_inst findITerm Y] getNet]
    # The buffer must feed the gate's present driver through the tree, so
    # that the gate stays on the same clock and only comes earlier.
    set upstream 0
    set net $old_net
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[$net getName] eq [$new_net getName]} {
        set upstream 1
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {!$upstream} {
      utl::error FLW 766 "eco: $tap does not drive $gate's clock through buffers"
    }
    set before_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $new_net
    # An edit in the database does not mark the nets' extracted parasitics
    # stale: both are estimated again here. (Before any repair has run, the
    # estimate of one net stops on a segmentation fault in the cut
    # resistance; so this step follows repair_design.)
    foreach net [list $old_net $new_net] {
      set driver [[$net getFirstOutput] getInst]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins [$driver getName]/Y]]
      lappend ::clock_tap_nets $net
    }
    sta::delays_invalid
    puts [format "eco: clock gate %s moved from %s to %s: clock at %.1f ps, was %.1f ps at SS" $gate \
      [$old_net getName] [$new_net getName] [get_property [get_pins $gate/CLK] arrival_max_rise] $before_arrival]
  }
  report_state "after clock taps"
  report_port_skew "after clock taps" $::port_register_set
}

if {[info exists ::env(ECO_CLOCK_FIXES)] && $::env(ECO_CLOCK_FIXES)} {
  set ::clock_fix_stem eco
  source $::env(TOP_FLOW)/clock_fixes.tcl
  buffer_slow_clock_sinks
  delay_early_port_registers $::port_register_set
  report_state "after clock fixes"
  report_port_skew "after clock fixes" $::port_register_set
}

# ECO_SETUP_MARGIN (ps, default 5) is the setup target. The changed nets are
# timed on their placement estimate, which the patch route of R32's first
# ECO beat by up to 80 ps on the grant paths (-1.8 ps estimated, -81.0 ps
# extracted), so the closing round asks for more.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_state "after setup repair"
# Hold to 10 ps beyond the uncertainty, as the flow's own repairs: flat
# timing of R29c read hold at the tile inputs 4 to 6 ps worse than the
# top's sign-off with the tiles as views.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -verbose
# R26a: the hold repair left -5.1 ps at FF (RSZ-0064).
source $::env(TOP_FLOW)/hold_cells.tcl
insert_hold_cells eco_close_hold 10.0
report_state "after hold repair"
report_port_skew "after" $::port_register_set

source $::env(PROJECT_ROOT)/flow/common/eco_wires.tcl
set changed [legalize_changed $before]

# Cells that are new, resized or moved, and the nets on them
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name]
      || [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend touched $inst
  }
}
proc signal_nets_of {inst nets_var} {
  upvar $nets_var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict create]
foreach inst $touched {
  signal_nets_of $inst nets
}
set own [dict size $nets]

# Neighbours: in run R23, rerouting only the touched nets left pins of
# routed nets beside them without an access point (DRT-1231). The nets of
# every cell within 4 um of a touched cell are routed again with them, and
# so is the net of R25's one spacing marker.
set reach [expr {4 * $dbu}]
set bin [expr {20 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set neighbour_nets [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins [list $bx $by]]} {
        continue
      }
      foreach other [dict get $bins [list $bx $by]] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        signal_nets_of $other neighbour_nets
      }
    }
  }
}
# With ECO_PATCH set, every other net keeps its wires and only the nets on
# new, resized or moved cells are routed again, by the detailed router's
# own repair around them (flow/top/eco_patch_route.tcl).
if {![info exists ::env(ECO_PATCH)]} {
  foreach name [dict keys $neighbour_nets] {
    dict set nets $name [dict get $neighbour_nets $name]
  }
}
foreach net $::clock_tap_nets {
  dict set nets [$net getName] $net
}
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" && [llength [get_nets -quiet $name]] == 1} {
      set net [sta::sta_to_db_net [get_nets $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 760 "eco: no net $name to reroute"
    }
    dict set nets $name $net
  }
}
puts "eco: [dict size $changed] new or resized cells, [llength $touched] touched; $own nets on them, [dict size $nets] with their neighbours'"


# The wires go first, so that the global route, which routes only the nets
# without wires, makes fresh guides for every net to be routed again. In
# R26 the global route ran after the repairs with the wires still in place,
# so it routed only the 772 new nets and every other net kept R25's guides;
# the detailed route stopped after its third pass with DRT-0206 (a pin of
# ch_req_valid[14] that none of its 33 guides visits).
destroy_wires [dict values $nets]
source $::env(FASTROUTE_TCL)
# Around the kept wires the global router counts their real track use, so
# the whole route's 0.15 adjustment would take the spine's headroom twice.
# In R30 the 198 nets that came out 20 um or more longer than in R29 had
# their detours in these guides already (M6 lost to M2, M3 and M5, and 13
# nets out along a tile's far edge); a global route of the same nets at 0
# gave guides within 0.3% of R29's.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion -verbose
check_guides [dict values $nets]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_guided.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_guided.sdc
